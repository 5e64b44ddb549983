=====================================
DRC: further draws of the die windows
=====================================

Sign-off's drc check of an ASAP7 block runs the flow's KLayout deck on windows of 10 um: on a die of
more than 36 of them, on 36 or a fifth, whichever is more, drawn with more weight on the windows
that hold more signal wires. Each run notes how many it took ("the deck ran on 225 of the die's 1122
windows; --seed draws others"). On the eleventh run's layouts, sign-off's own runs took 36 of the
lane's 84 windows and 225 of the top's 1,122. This record gives the draws made with other seeds on
those same layouts, and what they cover together.

What was run
============

``make drc-draws`` (flow/drc.mk) runs, for each seed, ``signoff run signoff/LEVEL.toml --only drc
--seed N --out build/signoff/draws/LEVEL_seedN -j 4``, three side by side: the top with seeds 2 to
20 and the lane with seeds 2 to 31. ``make drc-windows`` then tallies sign-off's own draw and the
further ones, in the order of their seeds, with flow/scripts/drc_windows.py.

The draws of this record were started by hand with the same commands, on the eleventh run's build
folder (final GDS and database of both levels), from 17:56 to 22:55 on 2026-12-27: the top in
streams of 4 cores, two and from 19:10 three (seeds 2 to 20), the lane in one stream of 4 cores
(seeds 2 to 11) and then one of 3 cores (seeds 12 to 31). As the installed command's source reads,
it draws the windows from the design's name, the seed and the wires in each window, so the number
of cores does not change a draw. A lane draw took 6 to 12 minutes and a top draw 38 to 49 minutes,
most of it in the deck.

The tally places each window file that a draw leaves in its drc folder on the die's grid by the
extent of the vias in it (the shapes near a window are cut whole, so the extent is the window and
a margin of under a micron), and weighs the windows by the wire segments that the level's top cell
holds itself on M2 to M9: the signal wiring and the grid of that level, without the insides of
cells and, at the top, of the lanes. It fails when a draw folder has no report, when the draw's drc
check did not pass, when a folder holds no window, or when a window's vias do not lie mostly within
one square of the grid. ``make drc-windows-fault`` takes every via out of one window of the lane's
sign-off draw (22,701 vias) and the tally fails on it::

   FAIL .../build/signoff/draws/fault/drc/window0.gds: holds no via, so it cannot be placed on the grid

Results
=======

Every draw gave ``PASS  drc``: 0 violations outside the rules that stock blocks break too (those
markers are counted, as in sign-off's own runs, and not judged).

Lane (31 draws, sign-off's and seeds 2 to 31; runs/drc-windows-hse_lane.txt)::

   sign-off's draw   36 windows              36 of 84 (42.9%)   46.0% of the lane's wire segments
   seed 2            20 new                  56 of 84 (66.7%)   71.1%
   seed 3            12 new                  68 of 84 (81.0%)   87.6%
   seed 4             4 new                  72 of 84 (85.7%)   92.4%
   seed 5             5 new                  77 of 84 (91.7%)   98.3%
   seed 6             2 new                  79 of 84 (94.0%)   99.7%
   seed 10            1 new                  80 of 84 (95.2%)   99.8%
   seed 19            1 new                  81 of 84 (96.4%)   99.8%
   other seeds        0 new

Three lane windows were in no draw: two in the east column (9.5 um wide at the die's east edge,
lines 3 and 5 from the south) and one in the west column (line 2 from the south). Together they
hold 0.2% of the lane's own wire segments.

Top (20 draws, sign-off's and seeds 2 to 20; runs/drc-windows-hse.txt)::

   sign-off's draw   225 windows     225 of 1,122 (20.1%)   79.0% of the top's wire segments
   seed 2            80 new          305 of 1,122 (27.2%)   91.5%
   seed 3            42 new          347 of 1,122 (30.9%)   95.6%
   seed 4            33 new          380 of 1,122 (33.9%)   97.7%
   seed 5            23 new          403 of 1,122 (35.9%)   98.4%
   seed 6            21 new          424 of 1,122 (37.8%)   98.4%
   seed 7            29 new          453 of 1,122 (40.4%)   98.7%
   seed 8            24 new          477 of 1,122 (42.5%)   98.7%
   seed 9            21 new          498 of 1,122 (44.4%)   98.8%
   seed 10           20 new          518 of 1,122 (46.2%)   98.8%
   seed 11           19 new          537 of 1,122 (47.9%)   98.9%
   seed 12           18 new          555 of 1,122 (49.5%)   98.9%
   seed 13           16 new          571 of 1,122 (50.9%)   99.0%
   seed 14           16 new          587 of 1,122 (52.3%)   99.0%
   seed 15           17 new          604 of 1,122 (53.8%)   99.0%
   seed 16           20 new          624 of 1,122 (55.6%)   99.1%
   seed 17           15 new          639 of 1,122 (57.0%)   99.2%
   seed 18           12 new          651 of 1,122 (58.0%)   99.2%
   seed 19           13 new          664 of 1,122 (59.2%)   99.2%
   seed 20           13 new          677 of 1,122 (60.3%)   99.3%

Each later draw added fewer windows than the first ones (80, 42, 33, then 12 to 29), since the draw
favours the windows with more of the top's wires. The 445 windows in no draw hold 0.7% of the top's
own wire segments. By the centre of each (the map of runs/drc-windows-hse.txt against the macro
outlines of the final database, read once in an OpenROAD session that is not part of the tally): 345
lie over a lane, 28 over an SRAM (13 stack SRAMs, 15 of the record bank, drawn here as their pins),
45 over the channels between the lanes and the gap east of the record bank, 25 in the north band
between and beside the stack SRAMs, and 2 in the south band. The lanes' insides in those windows are
the lane's layout, whose own draws cover 81 of its 84 windows as above; the top's wiring and grid
over the lanes there, and the lanes' edges against the top in them, have not been through the deck.

What this does not show
=======================

The deck has not run on the 445 top windows and 3 lane windows that no draw took, and the draws
are of the eleventh run's layouts only. The draws judge what sign-off's drc check judges,
window by window; the tally judges nothing and only counts where the deck ran.
