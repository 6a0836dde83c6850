First floorplan and placement
=============================

The first run of the floorplan and placement scripts on the full design (commit 7ecf9eb,
4 threads, 76 s from synthesis to placement) placed all 23 macros from the row table, the
pins by interface and edge, the power grid with six TopMetal1 pins per rail, and swapped
every flip-flop for the scan flop. The core came out at 3,753.6 x 2,347.4 um for 62.00%
starting utilization, and 64.95% after placement. The floorplan check passed.

Placed timing at the slow corner, before any repair::

    wns max -8.69
    tns max -7329.44
    wns min -0.57

Every one of the worst paths ran from ``g_lane[*].u_lane`` into ``u_runs.s1_wx``: the run
builder found the lowest run segment of a sub-beat (two carry chains over 16 bits) and, in
the same cycle, summed the 16 lanes' w*x products under the segment mask. The synthesizer
also relaxes the whole clock when one path misses by far, so other units were built slower
than they could be.

Fix: the segment sums moved into two stages of their own (capture the lane values, sum each
quarter of the lanes, then the four quarters), commits 9554a1e and c9b7c55.

The macro placement script was also seen to stop on a too narrow outline: with the aspect
ratio cut to 1.2 it ended with "macro row R1 does not fit: its west side needs a core
3378.9 um wide, the core is 3017.3 um". The floorplan check was seen to fail on a placed DEF
damaged three ways (an R4 macro turned to face north, ``cam_valid`` moved to the south edge,
chain 3 fed from ``scan_in[4]``); it caught all three and exited 1.
