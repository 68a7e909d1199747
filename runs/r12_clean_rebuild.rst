Clean rebuild of the frozen block, stopped in sign-off
======================================================

Run r12 is ``make signoff SIGNOFF_JOBS=8`` from a clean clone of commit 150d3f9 into an empty build
folder, started at 02:29 UTC on 8 threads pinned to eight cores, which it shared with run r11 and
with a CI run. Before the flow ended, the clone was brought to commit 2c191e1, which changes only
``eco/eco.mk`` and ``eco/route_repair.tcl``; the flow's inputs are the same at both commits.

Flow to GDS
-----------

Synthesis 02:31, floorplan 02:33, placement 02:50, clock tree 02:59, global route 03:21, detailed
route 04:19, three route repair rounds to 05:44, fill and GDS 05:51: 3 h 22 min (run r09: 196 min
alone on its cores).

The final database equals run r09's bit for bit (SHA-256 of ``6_final.odb``, ``6_final.def``,
``6_final.v`` and ``6_final.sdc``). The two GDS files differ in 2,632 bytes, the time stamps of
their structures; KLayout's ``strmcmp`` finds no difference in the layout. The ECO's first two
stages, which ran beside the frozen sign-off, also equal those of runs r10 and r11 bit for bit
(``eco_1_replace.odb`` with its list of replaced cells, ``eco_2_repair.odb`` and its SDC).

Sign-off, stopped
-----------------

The frozen block's ``signoff run`` on ``signoff/sccc.toml`` passed every check that it reached:
lock, design, size, structure, placement, bench, equiv, antenna, grid, coverage, parasitics,
electrical, slack, crossings, corners, exceptions, clocks, constrained, sdc, macros, routing,
power and gatesim. At 06:56 UTC the kernel ended its main process for want of memory (17.3 GB
resident), while the ECO sign-off of run r11 (17.8 GB, ended the same way) and two routing
sessions ran beside it on the 47 GB machine. The checks not reached (decks, record and the
release-only ones) were not run on r12's database; they passed on the identical database of run
r09. The run was then stopped, with its ECO in its third stage.

So two sign-off runs do not fit side by side on this machine. ``make signoff`` now runs the frozen
block's sign-off beside the ECO's stages, which take about 6 GB, and the ECO's sign-off only after
both (commit of this record).
