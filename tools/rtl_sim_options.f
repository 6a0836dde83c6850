// Options of the simulator for the RTL scan window run: no timing, two threads
-nospecify
--timescale 1ns/1ps
--threads 2
--build-threads 2
