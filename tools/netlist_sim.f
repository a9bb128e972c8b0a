// ==================================================================
// netlist_sim.f : simulator options of the gate-level checks
// ==================================================================

// The kit's cell models carry zero-delay specify blocks only
-nospecify

// The macro models set no time unit of their own
--timescale 1ns/1ps

// One simulation thread, so that every run takes the same event order
--seed 1
--threads 1
--repeat
--build-threads 3
