..
   ==================================================================
   interface.rst : ports, streams, ring and resets of enargite_enc
   ==================================================================

====================================
enargite_enc Interface Specification
====================================

1 Overview
==========

enargite_enc encodes one 4,096-byte block at a time, as sorted by the block-sort engine. The block arrives on a 32-bit input stream with its block-sort origin and leaves as a self-contained compressed bitstream on a 64-bit output stream. A 64-bit segment of a daisy-chained serial ring carries the configuration in and the status out. Both streams run on core_clk and the ring on ring_clk, and the two clocks are asynchronous. The design itself is described in the enargite_enc Design Specification.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below in the order of the module's port list.

+--------------+------+--------+-----------+----------------------------------------------------------+
| Port         | Dir  | Width  | Clock     | Description                                              |
+==============+======+========+===========+==========================================================+
| core_clk     | in   | 1      |           | Core clock, 800 MHz                                      |
+--------------+------+--------+-----------+----------------------------------------------------------+
| core_rst_n   | in   | 1      |           | Core reset, active low, asynchronous to core_clk         |
+--------------+------+--------+-----------+----------------------------------------------------------+
| ring_clk     | in   | 1      |           | Ring clock, 100 MHz, asynchronous to core_clk            |
+--------------+------+--------+-----------+----------------------------------------------------------+
| ring_rst_n   | in   | 1      |           | Ring reset, active low, asynchronous to ring_clk         |
+--------------+------+--------+-----------+----------------------------------------------------------+
| in_valid     | in   | 1      | core_clk  | Input beat valid                                         |
+--------------+------+--------+-----------+----------------------------------------------------------+
| in_ready     | out  | 1      | core_clk  | Encoder takes the input beat                             |
+--------------+------+--------+-----------+----------------------------------------------------------+
| in_data      | in   | 32     | core_clk  | Four bytes of the block, byte 0 in bits 7:0              |
+--------------+------+--------+-----------+----------------------------------------------------------+
| in_last      | in   | 1      | core_clk  | Last beat of a block, beat 1,024                         |
+--------------+------+--------+-----------+----------------------------------------------------------+
| in_origin    | in   | 12     | core_clk  | Block-sort origin of the block, valid with in_last       |
+--------------+------+--------+-----------+----------------------------------------------------------+
| out_valid    | out  | 1      | core_clk  | Output beat valid                                        |
+--------------+------+--------+-----------+----------------------------------------------------------+
| out_ready    | in   | 1      | core_clk  | Receiver takes the output beat                           |
+--------------+------+--------+-----------+----------------------------------------------------------+
| out_data     | out  | 64     | core_clk  | Compressed stream, first bit in bit 0                    |
+--------------+------+--------+-----------+----------------------------------------------------------+
| out_last     | out  | 1      | core_clk  | Last beat of a block, or the reset marker                |
+--------------+------+--------+-----------+----------------------------------------------------------+
| ring_in      | in   | 1      | ring_clk  | Serial data from the previous segment of the ring        |
+--------------+------+--------+-----------+----------------------------------------------------------+
| ring_out     | out  | 1      | ring_clk  | Serial data to the next segment of the ring              |
+--------------+------+--------+-----------+----------------------------------------------------------+
| ring_shift   | in   | 1      | ring_clk  | Shifts the segment by one bit                            |
+--------------+------+--------+-----------+----------------------------------------------------------+
| ring_update  | in   | 1      | ring_clk  | Takes the configuration and captures the status          |
+--------------+------+--------+-----------+----------------------------------------------------------+
| scan_en      | in   | 1      |           | Scan shift enable, 0 in functional operation             |
+--------------+------+--------+-----------+----------------------------------------------------------+
| scan_mode    | in   | 1      |           | Test mode, 0 in functional operation                     |
+--------------+------+--------+-----------+----------------------------------------------------------+
| scan_in      | in   | 8      |           | Scan chain inputs                                        |
+--------------+------+--------+-----------+----------------------------------------------------------+
| scan_out     | out  | 8      |           | Scan chain outputs                                       |
+--------------+------+--------+-----------+----------------------------------------------------------+

in_ready, out_valid, out_data, out_last and ring_out are driven directly by flops. in_valid, in_data, in_last and in_origin go directly into flops. out_ready drives the enables of the output register and of its two-entry skid buffer directly. In functional operation scan_en and scan_mode are held at 0 and scan_in is ignored.

2.2 Port timing
---------------

The timing budgets of the specification's limits at the ports are given below. Delays are relative to the clock of the port.

+----------------------+--------+---------------+---------------+--------------------+--------+
| Ports                | Mode   | Input delay   | Output delay  | Driver             | Load   |
+======================+========+===============+===============+====================+========+
| in_*, out_*          | func   | 0 to 450 ps   | 0 to 560 ps   | BUFx4_ASAP7_75t_L  | 5 fF   |
+----------------------+--------+---------------+---------------+--------------------+--------+
| ring_*               | func   | 0 to 5 ns     | 0 to 5 ns     | BUFx4_ASAP7_75t_L  | 10 fF  |
+----------------------+--------+---------------+---------------+--------------------+--------+
| Clocks, resets, scan | func   | 0 to 50% of   | 0 to 50% of   | BUFx4_ASAP7_75t_L  | 10 fF  |
|                      |        | the period    | the period    |                    |        |
+----------------------+--------+---------------+---------------+--------------------+--------+
| All ports            | shift  | 0 to 5 ns     | 0 to 5 ns     | BUFx4_ASAP7_75t_L  | 10 fF  |
+----------------------+--------+---------------+---------------+--------------------+--------+

The streams abut the stream switch. After the 30 ps setup uncertainty, about 770 ps of the 1,250 ps cycle remain inside the block for an input path and about 660 ps for an output path.

3 Input stream
==============

3.1 Beats and handshake
-----------------------

A block is 1,024 beats of four bytes. Byte i of beat j (i = 0 to 3, beats counted from 1) is byte 4(j - 1) + i of the block and is carried in bits 8i + 7 : 8i of in_data. A beat transfers on a rising edge of core_clk at which in_valid and in_ready are both 1. in_data and in_last are used only on a transfer, and in_origin only on a transfer with in_last on beat 1,024.

in_ready comes from a flop and does not depend on in_valid. It is a pulse one cycle long and is never 1 on two consecutive cycles. After a transfer, in_ready rises again four cycles later at the earliest, so the next transfer comes four edges after it at the earliest. The encoder thus takes at most one beat in any four consecutive cycles, since move-to-front codes one byte a cycle. A pulse that finds in_valid at 0 passes without a transfer, and while no beat is offered in_ready may pulse every other cycle. The encoder places no rule on in_valid, which may rise and fall in any cycle.

in_ready stays 0 in the following cases:

- while the core is in reset, and after it until a configuration has arrived (section 8),
- for the first beat of a block, while the pending configuration has enable at 0, except as section 3.3 gives,
- while the encoder has no room for the next block.

Beats that are discarded after a beat 1,024 without in_last (section 3.2) are taken even while enable is 0, because they belong to the block in progress.

The intake of a block starts when the previous block has been counted and passed to the sorter. That count waits until the emitter has released the block before it, as the enargite_enc Design Specification, section 3 gives. Until the intake starts, the encoder takes at most the first two beats of the block and then holds in_ready at 0.

3.2 Framing
-----------

The encoder counts beats from 1, starting with the first beat taken after a core reset and after the end of each block or fragment. The table gives the outcome of each case.

+--------------------------------+------------------------------------------------------------------+
| Case                           | Outcome                                                          |
+================================+==================================================================+
| in_last on beat 1,024          | The block is complete and is encoded. in_origin is sampled with  |
|                                | this beat. The next beat is beat 1.                              |
+--------------------------------+------------------------------------------------------------------+
| in_last on beat k, k < 1,024   | The fragment of k beats is dropped and gives no output. One      |
|                                | framing error is counted. The next beat is beat 1.               |
+--------------------------------+------------------------------------------------------------------+
| Beat 1,024 without in_last     | One framing error is counted. All beats of the block, this one   |
|                                | and those up to and including the next in_last are dropped and   |
|                                | give no output. The beat after that in_last is beat 1.           |
+--------------------------------+------------------------------------------------------------------+

A dropped fragment leaves no trace in the output and is not counted in blocks_done. The next block is encoded as if the fragment had never been sent. After a core reset the source may go on with the rest of the block the reset cut. That rest ends with in_last before beat 1,024, so it is dropped as a fragment and the next whole block is encoded.

3.3 Configuration of a block
----------------------------

The configuration fields enable, table_limit and threshold (section 6.2) are latched at the first beat of each block and apply to the whole block. The pending configuration is taken as it stood before the edge on which the first beat transfers. in_ready rises for the first beat of a block only while the pending configuration has enable at 1. A configuration that reaches the core on the edge on which in_ready rises still applies to a first beat that transfers on the next edge, even with enable at 0. Blocks leave the encoder in the order they arrived.

4 Encoding
==========

The output of a block depends only on its 4,096 bytes, its origin, the configuration latched at its first beat and the design's MERGE_WIDTH, which is 8. MERGE_WIDTH enters through the table fold of section 4.2 alone. This section defines the output exactly.

4.1 Move-to-front and zero-run coding
-------------------------------------

The bytes are coded in order, byte 0 of beat 1 first. Move-to-front keeps a list L of the 256 byte values, set to L[i] = i at the start of every block. For each byte b the index i with L[i] = b is coded, b moves to L[0], and L[0] to L[i - 1] move down by one place.

Zero-run coding turns the indices into 9-bit symbols. Index 0 is counted in a run. A run of k zeros (k at least 1) is emitted when it ends, at the next nonzero index or at the end of the block, as the bijective base-2 digits of k, least significant digit first::

    while k > 0:
        if k is odd:   emit RUNA (symbol 0),  k = (k - 1) / 2
        else:          emit RUNB (symbol 1),  k = (k - 2) / 2

A nonzero index i is emitted as symbol i + 1, from 2 to 256. After the last byte and any pending run, EOB (symbol 257) is emitted. The symbol count N includes EOB and lies between 13 and 4,097. The symbol positions are numbered p = 0 to N - 1.

4.2 Groups and tables
---------------------

Position p belongs to group g(p) = min(floor(p / 128), 31). A block has G = min(ceil(N / 128), 32) groups, so no group is empty and the last group holds 1 to 129 symbols. For parity q (0 for even positions, 1 for odd ones), h_q,g[s] is the number of positions of parity q in group g that hold symbol s.

Group 0 founds table 0 and is its leader, and the table count T starts at 1. Each later group g, in order, is compared with the leader of every table t by the half-histogram distance::

    d(g, t) = sum over q = 0, 1 and s = 0 to 257 of abs(h_q,g[s] - h_q,leader(t)[s])

Let dmin be the smallest of these distances and t* the lowest table that reaches it. If dmin is greater than threshold and T is below the table limit, group g founds table T and becomes its leader, sel[g] = T, and T grows by one. Otherwise sel[g] = t*. The table limit is the table_limit field, with 0 taken as 1 and 7 as 6.

The distance is taken over the two half-histograms because each histogram memory serves one parity. It equals the full-histogram distance when both groups split every symbol evenly between the parities and is larger otherwise. A period-2 symbol pattern whose phase shifts between groups can therefore found an extra table, which costs compression but never correctness.

The sorter's time grows with the number of tables and with their leaves, so the table count is bounded once more after the last group. D is the number of distinct symbol values, 0 to 257 with EOB included, that occur in the block. No table can have more than D leaves. T_D, the number of tables allowed for D, is given in the table below for each MERGE_WIDTH. It is derived from the sorter's cycle budget in the enargite_enc Design Specification, section 3.3.

+-------------+------------------------+-------------------------+
| D           | T_D at MERGE_WIDTH 8   | T_D at MERGE_WIDTH 16   |
+=============+========================+=========================+
| 1           | 6                      | 6                       |
+-------------+------------------------+-------------------------+
| 2 to 9      | 6                      | 4                       |
+-------------+------------------------+-------------------------+
| 10 to 65    | 6                      | 3                       |
+-------------+------------------------+-------------------------+
| 66 to 80    | 6                      | 2                       |
+-------------+------------------------+-------------------------+
| 81 to 121   | 5                      | 2                       |
+-------------+------------------------+-------------------------+
| 122 to 173  | 4                      | 2                       |
+-------------+------------------------+-------------------------+
| 174 to 203  | 3                      | 2                       |
+-------------+------------------------+-------------------------+
| 204 to 258  | 3                      | 1                       |
+-------------+------------------------+-------------------------+

If T is greater than T_D, every selector is folded to sel[g] mod T_D and the block has T_D tables. Otherwise the selectors and T stand. The founding above is not changed by the fold, and table_limit and threshold act on the founding only. Tables 0 to T_D - 1 keep their leaders, so every folded table holds at least one group. From here on sel[g] and T are the folded values, and the counts, the header and EOB's table all follow them. A block whose founded table count T exceeds T_D, so that the fold applies, is called folded, and the status field blocks_folded counts it (section 6.2).

The count of symbol r in table t is the number of positions p that hold r and have sel[g(p)] = t.

4.3 Code lengths
----------------

The leaves of table t are the symbols with a nonzero count in it, n of them, and n is at least 1. They are sorted by count and then by symbol value, both ascending. A table with n = 1 gives its symbol length 1. For n of 2 or more, the lengths come from package-merge limited to 15 bits::

    list_1 = counts of the sorted leaves
    for l = 2 to 15:
        P_l    = list_(l-1)[2j] + list_(l-1)[2j+1]    for j = 0 to floor(|list_(l-1)| / 2) - 1
        list_l = merge of the sorted leaves and P_l, a leaf ahead of a package of equal weight,
                 cut to its first 2n - 2 items
    m_15 = 2n - 2
    for l = 15 down to 1:
        a_l     = number of leaves among the first m_l items of list_l
        m_(l-1) = 2 (m_l - a_l)
    length of sorted leaf i (i from 0) = number of l in 1 to 15 with i < a_l

The merge keeps the order of the leaves among themselves and of the packages among themselves. The leaves among the first m_l items of a list are always a prefix of the sorted leaves. For n of 2 or more the lengths meet the Kraft inequality with equality, and whenever no Huffman code length for the table exceeds 15 bits they give the same total coded length as a Huffman code.

4.4 Canonical codes
-------------------

Each table's codes are canonical, as in DEFLATE::

    bl_count[L] = number of symbols of length L in the table,  bl_count[0] = 0
    code = 0
    for L = 1 to 15:
        code = (code + bl_count[L - 1]) * 2
        next_code[L] = code
    for r = 0 to 257 with len[r] > 0:
        code[r] = next_code[len[r]]
        next_code[len[r]] = next_code[len[r]] + 1

5 Output stream
===============

5.1 Handshake
-------------

A beat transfers on a rising edge of core_clk at which out_valid and out_ready are both 1. Once out_valid is 1, out_data and out_last hold until the beat transfers. Only a core reset withdraws a beat (section 8.1). out_ready may stay 0 for any time, and no beat is lost or repeated. out_data and out_last have no defined value while out_valid is 0.

5.2 Block format
----------------

Each block is a separate bitstream that starts on a new beat. Bit k of the stream is bit k mod 64 of beat floor(k / 64) of the block. The fields follow one another without gaps, in the order below. Every field is written least significant bit first. The codes are the exception and are written most significant bit first.

+------------------+------------+----------------------------------------------------------------------+
| Field            | Bits       | Content                                                              |
+==================+============+======================================================================+
| Origin           | 12         | in_origin of the block's beat 1,024                                  |
+------------------+------------+----------------------------------------------------------------------+
| Symbol count     | 13         | N                                                                    |
+------------------+------------+----------------------------------------------------------------------+
| Group count      | 6          | G                                                                    |
+------------------+------------+----------------------------------------------------------------------+
| Table count      | 3          | T                                                                    |
+------------------+------------+----------------------------------------------------------------------+
| Selectors        | 3 each     | sel[0] to sel[G - 1]                                                 |
+------------------+------------+----------------------------------------------------------------------+
| Code lengths     | 4 each     | For r = 0 to 257 and, within each r, for t = 0 to T - 1, the length  |
|                  |            | of symbol r in table t, 0 when the symbol is absent from the table   |
+------------------+------------+----------------------------------------------------------------------+
| Coded symbols    | Code       | For p = 0 to N - 1, the code of the symbol at position p in table    |
|                  | length     | sel[g(p)], most significant code bit first                           |
|                  | each       |                                                                      |
+------------------+------------+----------------------------------------------------------------------+
| Padding          | 1 to 64    | Zero, to the end of the beat                                         |
+------------------+------------+----------------------------------------------------------------------+

The header holds H = 34 + 3G + 1,032T bits. With B the total number of header and code bits, the block takes floor(B / 64) + 1 beats, so at least one padding bit follows the data and bit 63 of a block's last beat is always 0. out_last is 1 on the last beat and 0 on the others. A block takes at most 1,060 beats, the figure for G = 32, T = 6 and a 15-bit code for each of 4,097 symbols, and the fold of section 4.2 only lowers T. The header alone carries what a decoder needs to rebuild the tables, and the symbol count tells it where the codes end, with EOB as the last symbol.

5.3 Reset marker
----------------

The reset marker is one beat with out_data = 0x8000_0000_0000_0000 and out_last = 1. It is the first output after every core reset, power-up included, and comes before any block. A beat with out_last = 1 and bit 63 set is therefore always the marker. The beats received since the previous out_last belong to a block that the reset cut, and the receiver discards them.

5.4 Example
-----------

A block of 4,096 zero bytes with origin 0, encoded at any configuration, gives the values below.

+--------------------------+--------------------------------------------------------------------+
| Item                     | Value                                                              |
+==========================+====================================================================+
| Symbols                  | RUNB, then eleven RUNA, then EOB, so N = 13                        |
+--------------------------+--------------------------------------------------------------------+
| Groups and tables        | G = 1, T = 1, sel[0] = 0                                           |
+--------------------------+--------------------------------------------------------------------+
| Sorted leaves            | (1, symbol 1), (1, symbol 257), (11, symbol 0)                     |
+--------------------------+--------------------------------------------------------------------+
| Lengths                  | Symbol 0 has 1 bit, symbols 1 and 257 have 2 bits                  |
+--------------------------+--------------------------------------------------------------------+
| Codes                    | Symbol 0 is 0, symbol 1 is 10, symbol 257 is 11 (binary)           |
+--------------------------+--------------------------------------------------------------------+
| Header bits              | H = 34 + 3 + 1,032 = 1,069                                         |
+--------------------------+--------------------------------------------------------------------+
| Total bits               | 1,069 + 2 + 11 + 2 = 1,084, so 17 beats with 4 bits of padding     |
+--------------------------+--------------------------------------------------------------------+
| Beat 0                   | 0x0000_0420_8200_D000                                              |
+--------------------------+--------------------------------------------------------------------+
| Beats 1 to 15            | 0                                                                  |
+--------------------------+--------------------------------------------------------------------+
| Beat 16, out_last = 1    | 0x0C00_2400_0000_0000                                              |
+--------------------------+--------------------------------------------------------------------+

6 Configuration and status ring
===============================

6.1 Segment
-----------

Each encoder holds a 64-bit segment of the ring, clocked by ring_clk. ring_out of one encoder drives ring_in of the next, and ring_shift and ring_update are broadcast to every encoder of the ring. On a ring_clk edge with ring_shift at 1 and ring_update at 0, the segment shifts toward bit 0::

    seg <= {ring_in, seg[63:1]}

ring_out is seg[0]. A configuration is written by shifting 64 bits into the segment, bit 0 first, and the status is read on ring_out, bit 0 first, after an update. In a ring of several segments 64 bits are shifted for each, and the segment farthest from the ring's input receives the bits shifted first.

On a ring_clk edge with ring_update at 1, whatever ring_shift is, two things happen on the same edge:

- bits 12:0 of the segment are copied into the holding register, which replaces any configuration still waiting there,
- the segment is loaded with the status snapshot.

An update always takes bits 12:0, so a full configuration is shifted in before every update.

6.2 Fields
----------

The configuration fields are written by shifting before an update. The defaults below are the configuration that a ring reset sends to the core. The segment itself reads 0 after a ring reset.

+---------+---------------+-----------+--------------------------------------------------------------+
| Bits    | Field         | Default   | Meaning                                                      |
+=========+===============+===========+==============================================================+
| 0       | enable        | 1         | 1 lets new blocks start                                      |
+---------+---------------+-----------+--------------------------------------------------------------+
| 3:1     | table_limit   | 6         | Largest number of tables a block may use. 0 is taken as 1    |
|         |               |           | and 7 as 6.                                                  |
+---------+---------------+-----------+--------------------------------------------------------------+
| 12:4    | threshold     | 128       | Distance above which a group founds a new table              |
+---------+---------------+-----------+--------------------------------------------------------------+
| 63:13   |               |           | Ignored                                                      |
+---------+---------------+-----------+--------------------------------------------------------------+

The status fields are captured by an update and read by shifting.

+---------+------------------+--------------------------------------------------------------------+
| Bits    | Field            | Meaning                                                            |
+=========+==================+====================================================================+
| 15:0    | blocks_done      | Blocks whose last beat has been sent since the core reset, modulo  |
|         |                  | 2^16. The reset marker is not counted.                             |
+---------+------------------+--------------------------------------------------------------------+
| 26:16   | last_beats       | Number of beats of the last block sent, 0 before the first. Bits   |
|         |                  | 31:16 before release 1.6, whose top five bits always read zero.    |
+---------+------------------+--------------------------------------------------------------------+
| 31:27   | blocks_expanded  | Expanded blocks (more than 512 beats) among those counted in       |
|         |                  | blocks_done, modulo 2^5. From release 1.6, zero before.            |
+---------+------------------+--------------------------------------------------------------------+
| 47:32   | framing_errors   | Framing errors since the core reset, modulo 2^16                   |
+---------+------------------+--------------------------------------------------------------------+
| 48      | config_pending   | A configuration taken by an update, or a resend after a reset, has |
|         |                  | not yet completed its transfer to the core                         |
+---------+------------------+--------------------------------------------------------------------+
| 49      | busy             | A block, a fragment or the reset marker is in the encoder          |
+---------+------------------+--------------------------------------------------------------------+
| 63:50   | blocks_folded    | Folded blocks (section 4.2) among those counted in blocks_done,    |
|         |                  | modulo 2^14. From release 1.1, zero in release 1.0.                |
+---------+------------------+--------------------------------------------------------------------+

The counters are kept on core_clk and reach the ring by the status transfer, which repeats continuously. busy is 1 from the first beat of a block or fragment until its last beat has been sent or it has been dropped, and while the reset marker waits to be sent. busy changes within 8 core_clk cycles of the transfer or drop that changes it. A framing error is counted when the intake reaches the beat that shows it, the in_last of a fragment or beat 1,024 without in_last, so a beat that waits in the port registers behind the block before it (section 3.1) is counted only once that block has passed to the sorter. config_pending is kept on the ring side.

blocks_done, last_beats and blocks_folded count a block on the core_clk edge after the one on which its last beat transfers, so a folded block enters blocks_folded on the same edge as blocks_done. The three counters enter the snapshot on one core_clk edge, so in every snapshot blocks_folded equals the number of folded blocks among the blocks that blocks_done counts, modulo 2^14. A folded block that is still in the encoder is not yet counted, and a block that a core reset drops is counted in neither field. A dropped fragment is never counted, since it sends no last beat. The field exists from release 1.1. In release 1.0 bits 63:50 read as zero.

A block is expanded when its compressed form takes more than 512 beats, that is more than the 4,096 bytes that it came from. A block of exactly 512 beats is not expanded. blocks_expanded counts such blocks on the same edge as blocks_done, enters the snapshot with it and returns to 0 on a core reset, so in every snapshot it equals the number of expanded blocks among the blocks that blocks_done counts, modulo 2^5. The largest block takes 1,060 beats, so last_beats needs 11 bits. The field exists from release 1.6. In earlier releases bits 31:27 read as zero.

Firmware reads the number of expanded blocks over an interval as the difference of two reads modulo 32, beside the difference of blocks_done modulo 2^16. The intake takes at most one beat every four cycles, so a block occupies the encoder for at least 4,096 core_clk cycles (5.12 us at 800 MHz). At most 20 blocks therefore enter the encoder in any 100 us, and a block that ends in that time entered in it or was already inside, where the two symbol buffers hold at most two. A read at least every 100 us therefore sees at most 22 new blocks, fewer than the 32 at which the field would wrap unseen. An encoder of a release before 1.6 reads 0 in bits 31:27 whatever it sends, and the segment carries no release number, so firmware must know from the chip it is built for which release its encoders are, and must treat bits 31:27 of an earlier release as absent rather than as zero. last_beats must be masked to bits 26:16 from release 1.6 on.

6.3 Holding register and transfer
---------------------------------

When the configuration transfer is idle and the holding register holds a configuration, the ring side moves it into the shadow and raises the request. The core copies the shadow into its pending configuration at once and acknowledges, and the intake latches the pending configuration at the next block's first beat. An update that arrives while a transfer is in progress waits in the holding register, and the latest update wins. Shifting never disturbs the holding register, the shadow or a transfer.

After a core reset the core asks for a configuration through the status transfer, and the ring side sends the holding register if it holds a configuration and the shadow otherwise. After a ring reset the ring side sends the defaults once, from the holding register. config_pending is 1 from an update, or from such a request, until that transfer has returned to idle.

6.4 Crossing times
------------------

With both clocks running, each of the following completes within 16 ring_clk cycles:

- an update's configuration reaching the core's pending register, counted from the update when no transfer is in progress and otherwise from the end of the transfer in progress,
- a change of any status field reaching the snapshot,
- the configuration reaching the core after a core reset, counted from the rise of core_rst_n, and the defaults after a ring reset, counted from the rise of ring_rst_n,
- config_pending returning to 0, counted as for the configuration that it waits for,
- the status after a ring reset, counted from the rise of ring_rst_n.

7 Concurrent requests
=====================

The table gives the outcome wherever two requests meet on one resource, or states that their order is free.

+--------------------------------+------------------------------------------------------------------+
| Requests that meet             | Outcome                                                          |
+================================+==================================================================+
| ring_update and ring_shift on  | The update acts and the segment does not shift. The              |
| one edge                       | configuration fields are taken from the segment as it stood      |
|                                | before the edge.                                                 |
+--------------------------------+------------------------------------------------------------------+
| ring_update while a            | The configuration waits in the holding register and is sent when |
| configuration transfer is in   | the transfer is idle. The segment takes the status snapshot at   |
| progress                       | once.                                                            |
+--------------------------------+------------------------------------------------------------------+
| Several ring_update strobes    | Each update replaces the waiting configuration. Only the latest  |
| before the holding register is | reaches the core.                                                |
| sent                           |                                                                  |
+--------------------------------+------------------------------------------------------------------+
| ring_update on the edge at     | The snapshot holds the last status transfer completed before the |
| which a status transfer        | edge. The new status appears at the next update.                 |
| completes                      |                                                                  |
+--------------------------------+------------------------------------------------------------------+
| The last beat of a block and   | The counters count the block on the edge after its last beat. A  |
| the loading of the status      | snapshot loaded on that edge or earlier shows the block in none  |
| snapshot                       | of blocks_done, last_beats, blocks_folded and blocks_expanded,   |
|                                | and a later one in all four.                                     |
+--------------------------------+------------------------------------------------------------------+
| config_pending and the update  | The snapshot shows the state before the edge, so config_pending  |
| that captures it               | does not yet count the configuration that this update takes.     |
+--------------------------------+------------------------------------------------------------------+
| A configuration reaching the   | The block uses the pending configuration as it stood before the  |
| core on the first beat of a    | edge of its first beat, and a configuration arriving on that     |
| block                          | edge applies from the next block. Seen from the ring, the order  |
|                                | is free for a block that starts within 16 ring_clk cycles of the |
|                                | update. Every block is encoded under one complete configuration. |
+--------------------------------+------------------------------------------------------------------+
| A configuration change during  | The block keeps the configuration latched at its first beat. The |
| a block                        | change applies from the next block's first beat.                 |
+--------------------------------+------------------------------------------------------------------+
| enable set to 0 during a block | The block and any block already taken complete. No new block     |
|                                | starts until enable is 1 again.                                  |
+--------------------------------+------------------------------------------------------------------+
| enable at 0 while beats are    | The dropped beats are still taken up to the next in_last,        |
| dropped after beat 1,024       | because they belong to the block in progress.                    |
| without in_last                |                                                                  |
+--------------------------------+------------------------------------------------------------------+
| Output stalled while input     | The encoder fills and in_ready stays 0. No beat is lost or       |
| continues                      | repeated.                                                        |
+--------------------------------+------------------------------------------------------------------+
| Core reset during a transfer   | Transfers complete up to edge 3 of the reset (section 8.1). None |
| on either stream               | completes later until the reset has ended and the port has risen |
|                                | again.                                                           |
+--------------------------------+------------------------------------------------------------------+
| Core reset during a            | After the reset the core can capture the configuration being     |
| configuration transfer         | offered, which is complete and stable. Otherwise it asks for     |
|                                | one. Either way in_ready waits for a configuration received      |
|                                | after the reset.                                                 |
+--------------------------------+------------------------------------------------------------------+
| Core reset while a reset       | The marker is withdrawn, and the marker of the new reset follows |
| marker waits                   | it.                                                              |
+--------------------------------+------------------------------------------------------------------+
| Ring reset during ring_shift   | The shift or update is lost. An update taken on edge 2 of the    |
| or ring_update                 | reset or earlier can still reach the core, and blocks that start |
|                                | before the defaults arrive use it.                               |
+--------------------------------+------------------------------------------------------------------+
| Core and ring reset together   | Each domain behaves as for its own reset, and the core receives  |
| or overlapping                 | the defaults. The order of the two releases is free.             |
+--------------------------------+------------------------------------------------------------------+

8 Resets
========

8.1 Synchronization and transfers
---------------------------------

Each reset pin is sampled by a synchronizer of two stages on its own clock, followed by the domain's reset register, and both assertion and release are synchronized. For assertion, edge 1 is the first edge of the domain's clock at which the synchronizer samples the pin low, and edges 2, 3 and 4 follow it.

- On the core side, in_ready and out_valid are cleared by edge 3, the edge at which the domain reset rises. A transfer on either stream can still complete on edges 1, 2 and 3, and it belongs to the traffic that the reset cuts. An input beat taken on any of these edges, edge 3 included, is dropped with its block. No transfer completes from edge 4 until the reset has been released and in_ready or out_valid has risen again. The core logic is cleared on edge 4.
- On the ring side, a ring_shift or ring_update on edge 3 or earlier acts, and edge 4 clears the segment and the holding register.

When the pin falls at least a setup time before an edge, that edge is edge 1, so the third edge after the fall is the last on which a transfer can complete. A fall inside the first flop's setup and hold window can move edge 1, and every edge after it, one edge later.

For release, edge 1 is the first edge at which the synchronizer samples the pin high. The domain reset falls on edge 3, and the logic runs from edge 4. While the core is in reset, in_ready and out_valid are 0. While the ring is in reset, ring_out is 0 and ring_shift and ring_update are ignored.

A reset whose pin falls again before edge 4 of its release is a new reset, numbered from its own edge 1, and each follows the rules of this section as if it were alone.

8.2 Effect of each reset
------------------------

A reset of one domain clears that domain alone. The table gives the outcome of each reset.

+--------------------+------------------------------------------------------------------------------+
| Reset              | Outcome                                                                      |
+====================+==============================================================================+
| Core reset alone   | Every block in the encoder is dropped, in the intake, the sorter and the     |
|                    | emitter. A block partly sent ends without out_last, and the reset marker     |
|                    | follows. The beat count restarts at beat 1. blocks_done, last_beats,         |
|                    | framing_errors, blocks_folded and blocks_expanded return to 0. The pending   |
|                    | configuration is discarded, and the core asks the ring for the current one,  |
|                    | which is the waiting configuration in the holding register if there is one   |
|                    | and the shadow otherwise. in_ready rises after it arrives. The segment, the  |
|                    | holding register and the shadow keep their contents.                         |
+--------------------+------------------------------------------------------------------------------+
| Ring reset alone   | The segment is cleared to 0 and a partial shift is lost. The holding         |
|                    | register returns to the defaults, which are sent to the core once and        |
|                    | replace its pending configuration, so blocks that start after their arrival  |
|                    | use enable 1, table limit 6 and threshold 128. The shadow takes the defaults |
|                    | through that transfer. Blocks in the encoder and the core's counters are not |
|                    | affected. The status in the ring side is 0 until the next status transfer    |
|                    | arrives.                                                                     |
+--------------------+------------------------------------------------------------------------------+
| Both resets        | The core behaves as for a core reset and the ring as for a ring reset. The   |
|                    | core receives the defaults whatever the order of the releases.               |
+--------------------+------------------------------------------------------------------------------+

8.3 Minimum length
------------------

core_rst_n and ring_rst_n must each be held low for at least 4 ring_clk cycles (40 ns) with both clocks running. This length covers everything a reset must clear.

- Synchronizers. The ring synchronizer samples a low pin on at least three edges, so one sample lost to metastability still asserts the reset. The core synchronizer samples it on at least 31 edges.
- Pipelines. Every control flop and every valid bit of a pipeline is cleared on the first edge with the reset asserted. Data flops are qualified by valid bits, and the memories need no clearing, so one edge in each domain is enough.
- Handshakes. During a reset the domain holds its request and acknowledge levels at 0. The other domain sees a level within three of its own clock cycles, 3.75 ns on the core side and 30 ns on the ring side, so it has seen the idle level before a 40 ns reset ends. Both sides start a transfer only from idle, so a transfer that the reset cut ends without a false event.

8.4 First access after a reset
------------------------------

After a core reset the first output is the reset marker, and out_valid rises with it on edge 4 of the release or later. in_ready rises only after a configuration has arrived since the reset and only while its enable is 1. It rises on the core_clk edge after that configuration arrives. A beat offered in the first cycle after the reset therefore waits, and the first beat taken is beat 1 of a block. After a ring reset the first ring_shift or ring_update that acts is the one on edge 4 of the release. The segment then reads 0, and an update taken before the first status transfer has arrived captures 0 in the fields that the status transfer carries.

9 900 MHz speed grade
=====================

The 900 MHz grade of release 1.1 (Design Specification, section 17) has the ports, formats, ring, fields and reset behaviour of sections 2 to 8, with core_clk at 900 MHz (1.111 ns). The port budgets of section 2.2 stay as they are, since the stream switch's own delays do not shrink, and the scan pins' func budget, half the period, becomes 555 ps. Every figure that the shorter period moves is given below. Figures in ring_clk cycles, including the crossing times of section 6.4 and the minimum reset length of 40 ns, are unchanged.

+--------------------------------------------+----------------------+----------------------+
| Figure                                     | 800 MHz              | 900 MHz grade        |
+============================================+======================+======================+
| core_clk period                            | 1,250 ps             | 1,111 ps             |
+--------------------------------------------+----------------------+----------------------+
| Inside the block for a stream input path,  | About 770 ps         | About 631 ps         |
| after the 30 ps setup uncertainty          |                      |                      |
+--------------------------------------------+----------------------+----------------------+
| Inside the block for a stream output path  | About 660 ps         | About 521 ps         |
+--------------------------------------------+----------------------+----------------------+
| Edges on which the core synchronizer       | At least 31          | At least 35          |
| samples a 40 ns reset                      |                      |                      |
+--------------------------------------------+----------------------+----------------------+
| Three core_clk cycles, within which the    | 3.75 ns              | 3.33 ns              |
| ring side's idle level is seen in a reset  |                      |                      |
+--------------------------------------------+----------------------+----------------------+

Cycle counts at the ports, such as the block periods and the four-cycle spacing of input transfers, are the same in both grades, so the grade moves 900/800 times as many bytes a second.
