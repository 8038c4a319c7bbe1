==========================================================
Hold buffers and the deeper clock tree of release 1.2
==========================================================

From release 1.1 (run 21, b44f79a) to release 1.2 (run 23, 1adf753) the
hold buffers rose from 6,700 to 7,546 and the core_clk tree gained a level,
with 19 ps more insertion at SS in sign-off (379.5 against 398.3 ps). The
release record left both untraced. This note traces them from the runs'
own reports. No stage was run again. We read the logs of runs 22 and 23,
opened their databases read-only in openroad with the flow's Liberty views,
``constraints/func.sdc`` and the flow's own SPEF, and counted the netlists
offline. Run 21 has no build folder, so its side comes from the committed
excerpts (``power_run21.txt``, ``power_rank_run21.txt``,
``clocks_run21.txt``) and from the run 17 lines in ``trials_run19_run20.txt``,
which run 21 printed again.

Where the hold buffers went in
==============================

The databases name every repair buffer ``hold`` and every ECO buffer
``eco_hold``, so in runs 22 and 23 the stage of each one follows from the
database in which it first appears. Run 21's split is the one its logs
printed. Of the 846 more, 604 came from the tree stage's hold repair,
211 from the repair after global route and 31 from the ECO. Run 22 had the
same tree as run 23, since the builder's lines in its tree-stage log are
the same. Its 494 more buffers come from the second result-gate buffer that
1adf753 took away, and the paths into best select's winner registers alone
took 1,898 buffers against run 23's 1,099.

We then took the worst hold path at FF through each buffer of run 23 and
grouped the buffers by the clock gates of the launching and the capturing
register. The largest new group is in the infill unit. Its word gate
launches ``tile_words`` into ``issue_words`` (711 buffers) and ``row_pairs``
into ``quad_sum`` (170 buffers), and the capturing registers are clocked
20.4 and 47.7 ps after the launching ones at FF. Run 21's cell count by unit
gives about 15 hold buffers named inside ``u_infill``, against 580 in runs 22
and 23, so this group is new with release 1.2. That figure is an estimate
from cell counts, since run 21's netlist is gone. The other units nearly
cancel. ``u_merge`` has 162 fewer, ``u_window`` 126 more and the top level
286 more, and 277 of the top level's buffers in run 23 belong to the infill
group, since the resizer put them there.

The rest of the increase is small. The ECO's 11 ps target on paths from
input ports buffered 32 endpoints with 33 buffers that read between 8.6 and
10.9 ps, which the 8.5 ps target would have left: 20 AXI read data
registers, 6 pixel input registers, four scan chain heads behind
``scan_in``, ``axi_arvalid`` and one AHB register. By the pin that they
protect, the repairs' buffers grew on logic inputs (2,998 to 3,609) and
register data pins (634 to 932) and fell on scan inputs (2,844 to 2,750).
The SRAM inputs took 9 buffers, all of them from the ECO on the vector
macro's write data. Input ports start 509 of the paths (6.7%). The hold
buffers are not gathered at the spare groups, since 15.7% of the tree
stage's buffers lie within 5 um of a group centre, against 15.9% of all
other cells.

Where the extra level is
========================

The level is at the top of core_clk, in the delay buffers that the tree
builder's latency balance puts ahead of the register tree and the clock
gates. The ungated registers' tree (``core_clk_regs``, 1,605 registers and
the seven macros) is the same in both releases by the level tables, 178
buffers with the same masters level by level. By those tables its root hung
at level 6 in run 21 and its 148
leaves at level 11, and in run 23 at levels 7 and 12. The chain from the
port to its root is ``delaybuf_46`` to ``delaybuf_50``, then
``clkbuf_regs_0_core_clk`` on the net ``core_clk_regs``, one buffer more
than in run 21. The part above the gates grew from 67 to 75 buffers, and
the run 23 builder reports 51 delay buffers in it, so run 21 had about 43
if the 24 buffers of the upper tree were the same. No gate sits at level 4
any more, where run 21 had three, and the mean gate level went from 7.85 to
8.29. The tree stage's own check keeps the fifth delay buffer, since the
ungated registers came out only 2.6 ps after the mean of all registers.

The result gate took one buffer in runs 21 and 23, ahead of its own gate.
Scan restitching changes no clock net, the port balance feeds four groups of
late port registers from a higher level through a BUFx4 each, and no spare
cell is a clock sink, since their clock pins are tied. Every run has
21,684 sinks on core_clk. What changed before the tree was the placement,
since the spare groups go in after global placement and detailed placement
then legalized around them (in run 23, 19,324 um of total displacement, at
most 20.7 um). We take the extra
delay buffers, the extra level and the infill gates' spread to come from
the builder balancing the gates on that placement. That is an inference,
since run 21's tree log and database are gone.

The two findings are linked, but not by the uniform extra level. A level
that every sink takes costs no hold, and the port budgets count from the
mean arrival. Hold buffers follow the gates whose registers moved apart.
The builder's four infill gates hang on one chain behind
``clkbuf_leaf_11_core_clk``: the issue gate at its start, and the log, sum
and quad gates behind ``delaybuf_18``, ``delaybuf_17`` and ``delaybuf_16``.
The word gate hangs behind ``clkbuf_leaf_12_core_clk`` and two delay
buffers. In the final layout their registers spread over 94 ps at SS, read
with the flow's extraction:

========================  ==============  ==========  ==============  ==============
gate in run 23            delay buffers   registers   mean arrival    mean arrival
                          ahead                       at SS (ps)      at FF (ps)
========================  ==============  ==========  ==============  ==============
u_infill word             2               324         391.9           221.7
u_infill issue            3               406         431.5           241.5
u_infill log              4               160         451.9           252.8
u_infill sum              5               104         467.4           262.5
u_infill quad             6               64          486.3           268.9
u_window final            1               228         382.0           217.1
u_best result             0, and its      346         435.1           252.9
                          own buffer
u_pix_in pending          4               95          404.6           222.7
u_pix_in active           5               82          454.6           253.6
all core_clk registers                    21,677      426.5           238.8
========================  ==============  ==========  ==============  ==============

The final gate to the result gate (846 buffers, 36.0 ps at FF) and the
pending gate to the active gate (234 buffers, 30.5 ps) are the other large
groups. The result gate's group is the deliberate delay ahead of the winner
registers. Run 21 had the same single buffer ahead of it, so we take the
group to have been there as well.

Lines from the reports
======================

Run 23's tree stage and the repairs, from ``cts.log`` and
``global_route.log``::

  [INFO CTS-0033] Balancing latency for clock core_clk
  [INFO CTS-0036]  inserted 51 delay buffers
  cts ungated_offset_ps 2.6 delay_buffer_ps 28.0
  cts result_gate_buffers 1
  cts before repair slow setup_wns_ps -43.6 setup_tns_ps -442.8 hold_wns_ps -75.8 hold_tns_ps -26414.9
  [INFO RSZ-0032] Inserted 5571 hold buffers.
  [INFO RSZ-0032] Inserted 1720 hold buffers.

The register tree one level lower, from the level tables of
``power_run21.txt`` and ``power_run23.txt``::

  core_clk  10     34  BUFx10_L:2 BUFx12_L:21 BUFx4_L:4 ICGx1_L:7     (run 21)
  core_clk  11    148  BUFx2_L:17 BUFx3_L:96 BUFx4_L:35               (run 21)
  core_clk  11     28  BUFx10_L:2 BUFx12_L:21 BUFx4_L:4 ICGx1_L:1     (run 23)
  core_clk  12    148  BUFx2_L:17 BUFx3_L:96 BUFx4_L:35               (run 23)

One of the ECO's buffers for the port target, from ``eco_fast_func.log``::

  eco hold_buffered u_axi_rd/u_port/beat_data[74]$_DFFE_PP_/D hold_ps 10.9 buffers 1

Figures
=======

Run 21's tree-stage figures are run 17's, which run 21 printed again. Counts
for runs 22 and 23 are from their databases. A dash marks a figure that
could not be read.

=============================================  ==================  ==================  ==================
figure                                         run 21 (b44f79a)    run 22 (0c59fb8)    run 23 (1adf753)
=============================================  ==================  ==================  ==================
hold buffers                                   6,700               8,040               7,546
from the tree stage's repair                   4,967               6,265               5,571
from the repair after global route             1,509               1,569               1,720
from the ECO                                   224                 206                 255
ECO, for the 11 ps port target alone           none                none                33
repairs' buffers on logic / data / scan pins   2,998 / 634 /       3,915 / 1,129 /     3,609 / 932 /
                                               2,844               2,790               2,750
hold buffers named inside u_infill             about 15            580                 580
repairs' buffers into the result gate's        --                  1,898               1,099
registers
result gate buffers                            1                   2                   1
tree stage hold before repair, SS              -90.8 / -23,716     -101.2 / -33,762    -75.8 / -26,415
WNS / TNS (ps)
tree stage hold before repair, FF              -71.7 / -28,697     -90.6 / -40,045     -75.7 / -34,587
WNS / TNS (ps)
core_clk buffers above the gates               67                  75                  75
delay buffers of the latency balance           about 43            51                  51
register tree root / leaf level                6 / 11              7 / 12              7 / 12
gates at level 4, mean gate level              3, 7.85             0, 8.30             0, 8.29
mean register arrival, tree stage with         474.0               --                  488.1
placement estimates, SS (ps)
mean register arrival, final, flow's           406.6               427.6               426.5
extraction, SS (ps)
core_clk insertion at SS, sign-off (ps)        379.5               399.3               398.3
=============================================  ==================  ==================  ==================

The release record says that the tree stage added 7,300 of run 23's
buffers. That figure is ``clock_power.tcl``'s "cts" class, which holds the
tree stage, the repair after global route and the ECO's nine buffers on the
vector macro, whose names begin with the macro wrapper's hierarchy instead
of ``eco_``. The tree stage alone added 5,571.

What a base respin would change
===============================

These changes are for the next base run and were not tried here.

- Place the 102 grid groups of spares before global placement, fixed, so
  that the placer spreads around them, and only the two groups at the AHB
  registers and the crossings after it. The tree builder would then see a
  placement close to release 1.1's, which we expect to give back its
  balance. This is unverified.
- After the tree buffers are sized, balance each gate against the mean
  arrival of all registers. The tree stage already takes delay buffers off
  the ungated chain while its registers are late. The same rule, run in both
  directions on each gate's own branch, would add delay ahead of the word
  gate (34.6 ps early at SS) and take it off ahead of the quad, sum and
  active gates (59.8, 40.9 and 28.1 ps late). That should shrink the infill
  and pixel-input groups of about 1,100 buffers. With the late gates
  earlier, the ungated chain's check may take off its fifth delay buffer and
  give back the level. The final gate's 44.5 ps lead stays, since it goes
  with the result gate's delay, which buys setup into the winner registers.
- Keep 1adf753's result gate ahead of the scan restitching. With one
  buffer instead of two, the paths into the winner registers took 799 fewer
  hold buffers. Keep the 11 ps port target as well, which costs 33.
- Count hold buffers by stage from the databases in ``clock_power.tcl`` and
  tell an ECO buffer by the last part of its name.

What went unchecked
===================

- Run 21 has no database. Its level of the register tree, its delay
  buffers and its infill group are read from level tables and cell counts
  by unit, so they are estimates, and its gates' arrivals and hold paths by
  gate could not be read.
- We did not trace inside the tree builder why it balanced the gates
  differently, so the link to the spare groups' displacement is inferred.
  A tree stage on run 21's placement would settle it. That placement needs
  the placement stages of b44f79a again, and it was not made.
- The hold paths were read at FF in the functional mode, one worst path
  through each buffer on the final layout with the flow's extraction. This
  is not the placement-estimate timing that the tree stage's repair saw, nor
  sign-off's extraction, and the shift mode was not read.
- Run 22's tree-stage log prints ``Inserted 4053 hold buffers``, while its
  database holds 6,265 hold buffers of that stage, so the counts here come
  from the databases and not from the repair's line.
- The power of the extra buffers and the extra level was not measured
  again here. The power figures in the release record rest on the fakerams'
  typical-only views and are estimates.
