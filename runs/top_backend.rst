Top back end, first pass
========================

Runs T2 and T3 took ``tsa_top`` (RTL of commit 4140b70) through placement
and its clock tree on views of the partition's run B4, at 4 threads.

Placement
---------

Run T2 (views of the placed partition) placed the top at -43.9 ps. The
worst path ran from the configuration unit to ``u_band1/cfg_addr[9]``
through an inverter and three repair buffers, arriving at 422 ps against
the partition's 300 ps input budget. ``feed_sob`` was driven to all four
partitions by one INVx4 (80.7 fF, about 1 ns of slew at ``u_band1``). The
partitions' views carry no transition limit on their pins and their
checks are scalars, so such a slew was neither a violation nor slower in
the top's timing. The tied-off reply inputs of ``u_band1`` to ``u_band3``
shared one tie cell across the die (291 pins).

For run T3 the top's nets got a 150 ps transition limit, so that repair
buffers the long nets to partition pins, and each partition its own tie
cell. Placement then met setup with ideal clocks, but 354 slew misses
remained on wires across ``u_band1`` and ``u_band3``, where the placement
estimate uses the average signal RC (32 ohm/um) for wires that will run on
M6 (12 ohm/um).

Clock tree
----------

The first tree of run T3 stopped in hold repair (RSZ-0060, after 4,658
buffers). The tree builder put the partitions and the ten clock gates on
its macro tree and the 200 ungated flops on the register tree, so gated
flops came out 45 ps before ungated ones, and SRAMs hung beside their
nearest leaf up to 93 um away were clocked 60 ps after the flops that
write them. The flow now takes the partition clock pins off the net before
the tree, like the SRAMs, and builds their branch by hand as an H (the four
pins within 2 ps), hangs each SRAM buffer two levels above its leaf, and
delays the top's tree until the mean register arrival equals the
partitions' pin arrival plus the insertion delay in their views (315 ps at
the slow corner).

Once the tree is built, the SDC's at_mean_arrival timed the design inside
read_sdc before the partition views were read, so the partitions entered
the graph as black boxes and their pin checks were lost (``u_band1/cfg_write``
reported unconstrained). The top's setup now reads the constraints again
after the views.

=========  ==========  ===========  ==========  ==========  =============
Run        Setup WNS   Setup TNS    Hold WNS    Hold WNS    Slew misses
           slow (ps)   slow (ps)    slow (ps)   fast (ps)
=========  ==========  ===========  ==========  ==========  =============
T2 place   -43.9       -199         2.6
T3 place   0.0         0            -4.7                    354
T3 cts     -128.9      -882         24.5        9.9         366
=========  ==========  ===========  ==========  ==========  =============

Routing, GDS and the top's sign-off were not reached in this pass.
