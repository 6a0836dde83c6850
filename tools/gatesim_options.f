// Options of the simulator for the gate-level checks: four states from X, no timing, two threads
-nospecify
--timescale 1ns/1ps
--threads 2
--build-threads 2
