+define+FUNCTIONAL
-nospecify
--timescale 1ns/1ps
--threads 1
--top dwa_tb
