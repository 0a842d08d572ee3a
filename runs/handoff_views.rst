Hand-off views and constraints of the release build (B27/T19)
=============================================================

The hand-off of the release build was written again from the final
databases, parasitics and sign-off records of runs B27 and T19, with no
stage of either level run again. Only the view stages, the top's budget
reports and the new constraint stage ran. The partition views that the top
was built and signed off on came out the same byte for byte.

Clock tree paths of the top
---------------------------

In T19's ``tsa_top_slow.lib`` the min_clock_tree_path of clk was 304.8 ps
(rise) and the max_clock_tree_path 153.5 ps, while sign-off measured a
mean register clock arrival of 408.6 ps at SS. The partition views had
them the right way round (210.3 and 315.5 ps at SS).

Both levels are written by the same script, but only the top contains
hardened blocks. OpenSTA's ``write_timing_model`` chooses the earliest and
the latest clock sink by their whole insertion delay, which for a
partition's clock pin includes the clock tree path of the partition view,
and then writes only the network delay up to that sink. At the top the
latest sink is a register inside ``u_band2``, 161.2 ps of wire and buffers
to its clock pin (with derates) plus 315.5 ps inside, so the view got the
153.5 ps to the pin without derates. The earliest sink is an SRAM clock pin
of the splitter, with nothing inside, so the min was right. The report of
the same session shows it::

    rise -> rise
        min     max
       0.00    0.00 source latency
     289.53         network latency u_block_buffer.g_bank[0].g_lane[0].u_sram_y.u_macro/clk
             161.15 network latency u_band2/clk
       0.00  315.47 internal clock latency
    ---------------
     289.53  476.61 latency

``flow/common/views.tcl`` now measures the internal part of the chosen
sinks with ``report_clock_latency -include_internal_latency``, without
derates as the model writer measures, checks that the network part equals
the written value, and adds the internal part to the clock tree path
groups. A level without hardened blocks has no internal part, and its view
is left as written.

====================  =====================  ======================
tsa_top clk, rise     before (T19 hand-off)  after
and fall (ps)
====================  =====================  ======================
SS min                304.8, 347.7           304.8, 347.7
SS max                153.5, 166.0           468.9, 512.1
TT min                226.4, 244.7           226.4, 244.7
TT max                123.1, 131.8           367.1, 394.2
FF min                182.6, 189.7           182.6, 189.7
FF max                105.3, 112.0           309.0, 327.8
====================  =====================  ======================

The mean arrival of 408.6 ps at SS (sign-off, with the SDC's driving cell
on clk) lies between the new min and max.

Pin limits
----------

The views carried no transition or capacitance limit on any pin. The same
session now writes a hand-off copy of each view in which every signal pin
has ``max_transition``, the tightest limit that OpenSTA finds for the cells
on the pin's net and the SDC, and every output has ``max_capacitance``,
the driving cell's Liberty limit less the net's capacitance inside the
block with the SDC's output load taken off. The project's SDCs set no
``set_max_transition`` at this commit, so every pin has the kit's 320 ps.
The view that the level above is built on stays without them, and the
manifest compares the handed-off partition Liberty with it once the limit
lines are taken out.

Each view's clock pin, one input and one output:

====================  ==========  ==============  =============  ==============  ===============
View                  clk         clk clock tree  input          output          output
                      max_trans.  path, min and   max_trans.     max_trans.      max_capacitance
                                  max (rise)
====================  ==========  ==============  =============  ==============  ===============
tsa_band_slow.lib     320 ps      210.3, 315.5    feed_x[0],     out_x[0],       184.103 fF
                                                  320 ps         320 ps
tsa_band_typical.lib  320 ps      158.6, 244.0    feed_x[0],     out_x[0],       184.103 fF
                                                  320 ps         320 ps
tsa_band_fast.lib     320 ps      129.0, 203.7    feed_x[0],     out_x[0],       184.103 fF
                                                  320 ps         320 ps
tsa_top_slow.lib      320 ps      304.8, 468.9    bin_x[0],      band0_x[0],     345.211 fF
                                                  320 ps         320 ps
tsa_top_typical.lib   320 ps      226.4, 367.1    bin_x[0],      band0_x[0],     345.211 fF
                                                  320 ps         320 ps
tsa_top_fast.lib      320 ps      182.6, 309.0    bin_x[0],      band0_x[0],     345.211 fF
                                                  320 ps         320 ps
====================  ==========  ==============  =============  ==============  ===============

``out_x[0]`` is driven by a BUFx4 (184.32 fF) with 0.217 fF inside the
partition, and ``band0_x[0]`` by a crossing BUFx12f (368.64 fF) with
23.43 fF of M6 wire inside the top. From ``tsa_top_slow.lib``::

    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.5572;
      max_transition : 320.000;
      ...
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("468.94025");

    pin("bin_x[0]") {
      direction : input;
      capacitance : 1.7884;
      max_transition : 320.000;

    pin("band0_x[0]") {
      direction : output;
      capacitance : 23.4291;
      max_transition : 320.000;
      max_capacitance : 345.211;

Stand-alone constraints
-----------------------

The handed-off SDCs were copies of the project's constraints, which source
``/opt/signoff/sdc.tcl`` and take their reference from ``at_mean_arrival``.
``flow/common/handoff_sdc.tcl`` now reads each mode's constraints on the
final database and parasitics at each corner, as sign-off does, and writes
the same constraints with every budget as a number and ``-reference_pin``
on the register clock pin that ``at_mean_arrival`` picked. The twelve SDCs name
exactly the registers that sign-off's records name:

========  ==================================================  ==================================
Corner    tsa_band (func and shift)                           tsa_top (func and shift)
========  ==================================================  ==================================
SS        u_tables.g_queue_entry[2].entry_data[2]$_DFF_P_     u_reply_queue.reply_data[68]$_DFF_P_
TT        u_tables.g_queue_entry[2].entry_data[15]$_DFF_P_    u_input.word_x[123]$_DFF_P_
FF        u_tables.g_queue_entry[0].entry_data[25]$_DFF_P_    u_block_buffer.feed_y[110]$_DFF_P_
========  ==================================================  ==================================

``make handoff-check`` then timed a copy of the hand-off in
``/tmp`` in plain ``sta``, with the kit's views linked by the copy's own
``setup_platform.sh``, and compared every path that starts at an input or
ends at an output with sign-off's record. Worst slack of each group,
hand-off session and sign-off, in ps:

========  =====  =======  =============  ===========  =============  ===========  =====
Level     Mode   Corner   input setup    input hold   output setup   output hold  paths
========  =====  =======  =============  ===========  =============  ===========  =====
tsa_band  func   SS       +53.0/+53.0    +19.3/+19.3  +64.5/+64.5    +92.8/+92.8  1075
tsa_band  func   TT       +192.1/+192.1  +17.8/+17.8  +134.0/+134.0  +60.0/+60.0  1076
tsa_band  func   FF       +259.6/+259.6  +13.4/+13.4  +171.5/+171.5  +40.7/+40.7  1072
tsa_band  shift  SS       +1989.0/       +19.3/+19.3  +2217.7/       +92.8/+92.8  1093
                          +1989.0                     +2217.7
tsa_band  shift  TT       +2087.1/       +17.8/+17.8  +2298.5/       +60.0/+60.0  1092
                          +2087.1                     +2298.5
tsa_band  shift  FF       +2144.3/       +13.4/+13.4  +2340.4/       +40.7/+40.7  1088
                          +2144.3                     +2340.4
tsa_top   func   SS       +133.3/+133.3  +40.7/+40.7  +164.6/+164.6  +142.3/       1961
                                                                     +142.3
tsa_top   func   TT       +231.3/+231.3  +20.5/+20.5  +236.4/+236.4  +107.4/       1961
                                                                     +107.4
tsa_top   func   FF       +282.7/+282.7  +7.6/+7.6    +278.5/+278.5  +85.4/+85.4  1961
tsa_top   shift  SS       +1730.7/       +40.7/+40.7  +2162.5/       +142.3/       2080
                          +1730.7                     +2162.5        +142.3
tsa_top   shift  TT       +1882.3/       +20.5/+20.5  +2210.9/       +107.4/       2080
                          +1882.3                     +2210.9        +107.4
tsa_top   shift  FF       +1968.4/       +7.6/+7.6    +2236.5/       +85.4/+85.4  2076
                          +1968.4                     +2236.5
========  =====  =======  =============  ===========  =============  ===========  =====

Every path of the 24 sets was in both, from the same startpoint, and no
slack differed (0.000 ps against a tolerance of 0.5 ps). The hand-off
parasitics are the flow's extraction, which differs from sign-off's own
only in the date line, and the netlists are the same files.

Found on the way
----------------

With the partition's new pin limits, the routed top of T19 is over them at
seven partition inputs in the hand-off session at SS (func), all at the
ends of long M6 crossings::

    Pin                                   Limit   Slew  Slack
    u_band1/feed_x[39]                    320.0  403.9  -83.9 (VIOLATED)
    u_band1/feed_y[55]                    320.0  354.7  -34.7 (VIOLATED)
    u_band1/cfg_wdata[28]                 320.0  353.0  -33.0 (VIOLATED)
    u_band1/cfg_wdata[21]                 320.0  350.8  -30.8 (VIOLATED)
    u_band1/cfg_wdata[25]                 320.0  349.7  -29.7 (VIOLATED)
    u_band1/feed_y[25]                    320.0  327.9   -7.9 (VIOLATED)
    u_band3/feed_x[48]                    320.0  327.0   -7.0 (VIOLATED)

Sign-off of the top reads the views without the limits, so it does not see
these. The same session gives 388.4 ps of slew at the output port
``band2_y[16]``, 386.1 ps at ``band2_y[3]``, 345.6 ps at ``band0_y[47]`` and
344.0 ps at ``band0_y[16]``, which the top's Liberty cannot show, because
its transition tables come from the driving cell alone.

What was run and what was not
-----------------------------

Run on the copied build of B27/T19: ``make handoff HANDOFF_RUN=B27/T19``
(views of both levels, the top's four budget reports, the twelve SDCs and
the manifest, HANDOFF PASS with 32 files, the last time at commit
7dcb20b), ``make handoff-check`` (PASS), ``make handoff-check-selftest``
and ``make signoff-selftest`` (every case as expected), the self-test of
``scripts/integration_figures.py``, and the generator itself, which wrote
``doc/integration_figures.rst`` from that hand-off. Before the first
``make handoff`` the stage keys of both levels were recomputed and found
unchanged, and the partition views were written to a scratch folder and
compared with the release files. After each ``make handoff`` the partition
views and the stage keys were again the same. The placed views of the
partition, which CI writes for the top, were written once in a scratch
folder.

Not run: no stage of either level, no ``signoff run`` (the comparison uses
the records of the release run), no flat timing and no other own check. The
chip-level use of the views was not tried in any tool other than OpenSTA.
The clock pins carry no pulse width or period limit, and VDD and VSS are
still plain input pins in the views.
