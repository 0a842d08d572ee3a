Santolina-TSA integration
=========================

``tsa_top`` is a hard block for ASAP7 with a 1.1 GHz core clock. Bins enter
on the west edge and the four band outputs leave on the east edge. The
block has one clock pin, one asynchronous reset, eight scan chains and its
supplies on M9. It holds the band splitter, with its 16 SRAMs in two
columns along the west edge, and four copies of the band partition
``tsa_band`` in a 2 x 2 array east of it. Ports, registers and the
configuration protocol are specified in Santolina-TSA interface.

Every figure of a layout in this note is generated from one build, as
described under Figures of a run.

.. include:: integration_figures.rst
   :start-after: .. begin run
   :end-before: .. end run

Outline and layers
------------------

Coordinates are in um from the lower-left corner of the die, and the block
is placed R0.

.. include:: integration_figures.rst
   :start-after: .. begin outline
   :end-before: .. end outline

=========  =========================  ==============================================
Level      Signals                    Power
=========  =========================  ==============================================
tsa_top    M2 to M7, clocks M4 to M7  M1 and M2 rails, M5 straps at 5.4 um pitch, M6
                                      and M7 straps, M8 and M9 straps over the whole
                                      block
tsa_band   M2 to M5, clocks M4 to M5  M1 and M2 rails, M5 straps at 2.7 um pitch
=========  =========================  ==============================================

One vertical M7 track in three is reserved for the chip's own routing over
the block, over the full height of the die. The flow keeps the block's
router off these tracks with M7 obstructions, which the hand-off abstract
leaves out, so the abstract shows the reserved tracks free and the rest of
M7 with the block's shapes as drawn. The M7 power straps are one track wide
and lie between two of the block's tracks, clear of the reserved ones.

The chip may route over the block only on the reserved M7 tracks. The block
uses M1 to M6, M8 and M9 throughout, and the abstract gives its shapes on
all layers as drawn.

Ports
-----

Positions are the pin centres in the hand-off abstract. The supply pins
are listed under Power, and the ports of the partition under Partition
views.

.. include:: integration_figures.rst
   :start-after: .. begin ports
   :end-before: .. end ports

Port timing
-----------

The block has one clock in each mode, both on clk: core_clk at 909 ps in
functional mode (scan_en and test_mode low) and scan_clk at 5,000 ps in
scan shift (both high). The two are asynchronous and never run together.
Both have 27 ps of setup and 8 ps of hold uncertainty. The budgets below
are the external delays of the mode SDCs, which the block closes against.

==============  ============================  ===========================  ===========================
Interface       Ports                         Functional (max, min)        Scan shift (max, min)
==============  ============================  ===========================  ===========================
bin input       bin_valid, bin_sob, bin_cfg,  input 410 ps, 0 ps           input 2,500 ps, 0 ps
                bin_x, bin_y
band outputs    all ports of bands 0 to 3     output 365 ps, 0 ps          output 2,500 ps, 0 ps
test inputs     scan_in, scan_en, test_mode   input 455 ps, 0 ps, with     input 2,500 ps, 0 ps, with
                                              scan_en and test_mode held   scan_en and test_mode held
                                              at 0                         at 1
test outputs    scan_out                      output 455 ps, 0 ps          output 2,500 ps, 0 ps
reset           rst_n                         at most 909 ps to the reset  input 2,500 ps, 0 ps, no hold
                                              synchronizer, no hold check  check into the
                                                                           synchronizer's two
                                                                           asynchronous stages
==============  ============================  ===========================  ===========================

Each delay is counted from the clock edge at the block's registers, not at
the clk pin. The SDC refers it to the register whose clock arrival is
nearest the mean arrival of all registers of the block (given under
Clock), by ``-reference_pin`` on that register's clock pin. The register
differs between corners, so the hand-off has one SDC for each mode and
corner. A launching chip register whose clock arrives later
than that mean, or a capturing one whose clock arrives earlier, loses the
difference from its budget. Inputs are taken as driven by a
``BUFx2_ASAP7_75t_R`` and outputs as loaded by 5 fF. Cell and wire delays
carry 5% of on-chip variation, and the SRAM cells 10%, because their views
are typical only.

Only rst_n has timing exceptions. It is asynchronous, so it has no hold relation
to clk in functional mode, and its 909 ps maximum delay ignores the clock
latency. In functional mode it reaches only the reset synchronizer. In scan
shift the synchronizer is bypassed and rst_n is timed like the other
inputs, except into the synchronizer's two asynchronously cleared stages:
in test mode their output is deselected and they are on no chain, so their
state reaches no register, and their removal check is taken out.

Clock
-----

clk is on the west edge. The top's tree drives its own registers, a branch
to the 16 SRAMs and an H-shaped branch from a buffer at the clk pin to the
four partition clock pins. Delay buffers ahead of the top's tree or of the
partition branch set the top's registers 50 ps ahead of the partitions'
registers, whose latency inside is taken from the partition views, so that
the lead goes to the partition inputs, which have the tighter budgets. The
SRAM branch is tapped from that delay chain 80 ps ahead of the top's
registers, for the hold at the SRAM inputs.

Insertion delay, from sign-off and from the hand-off Liberty:

.. include:: integration_figures.rst
   :start-after: .. begin clock
   :end-before: .. end clock

The mean register clock arrival is the reference of the port budgets. The
Liberty clock tree paths of the top give the earliest and the latest clock
sink of the whole block. The earliest is an SRAM clock pin of the splitter,
and the latest is a register inside a partition, whose own tree the
partition view's clock tree path adds to the top's wire to the partition
clock pin. Both are written without on-chip variation.

.. include:: integration_figures.rst
   :start-after: .. begin outputs
   :end-before: .. end outputs

Clock to output includes the insertion delay. The data of band0 and band2
leave the partitions ``u_band0`` and ``u_band2`` and cross ``u_band1`` and
``u_band3`` on a held M6 wire from a BUFx12f in the channel, level with
the port, so these ports have the slowest edges of the block. Every port
is held to 320 ps of slew by the SDC and by sign-off.

.. include:: integration_figures.rst
   :start-after: .. begin inputs
   :end-before: .. end inputs

A negative setup means that the data may arrive after the clock edge at the
pin. The views are written with scan_en and test_mode free of the case
analysis and their setup cut at the core clock, since sign-off times it at
the shift clock, so these two carry hold arcs only. rst_n carries no hold
arc, because its hold check is cut.

Every signal pin of the hand-off Liberty carries the limits of the cells
on its net inside the block, and those of the SDC where it sets any:

===================  =====================================================
Attribute            Value
===================  =====================================================
``max_transition``   every input and output, the tightest limit of the
                     cells on the pin's net (320 ps, the kit's limit)
``max_capacitance``  every output, the Liberty limit of the driving port
                     buffer less the capacitance of the net inside the
                     block at that corner
===================  =====================================================

The supply pins VDD and VSS appear in the views as inputs without timing
or limits.

Reset
-----

rst_n is active low and may fall and rise at any time. ``tsa_reset_sync``
clears two stages asynchronously and passes them through two plain stages,
so the reset that the logic sees asserts and releases only just after a
rising edge of clk. Every register behind it has a synchronous reset or
none. clk may stop in either phase in any cycle, and the block keeps its
state. A fall of rst_n while clk is stopped counts as a fall in the cycle
in which clk stopped.

Let rst_n be first sampled low at the edge that ends cycle c. Bin and
configuration words from cycle c on are lost. The control outputs
(bandN_valid, bandN_sob, bandN_skip, bandN_stuff, band0_reply) carry on in
cycles c+1 and c+2 and are low from cycle c+3. Let E be the first edge at
which rst_n is sampled high again. Words sampled at edges E to E+3 are
ignored, and the first bin or configuration word that is accepted is the
one sampled at edge E+4.

Reset clears all control registers, but neither the coefficient tables nor
the SRAM contents. Each band's loop_enable is therefore 0 after reset, and
the host must load that band's tables before it sets loop_enable. The
control outputs are low from reset until the first block or reply leaves,
and are never unknown.

In test mode the synchronizer is bypassed and rst_n acts directly, so the
first word accepted is the one sampled at edge E. The behaviour of both
modes is specified cycle by cycle in Santolina-TSA interface, Reset.

Scan
----

The block has eight scan chains, with scan_in on the west edge and
scan_out on the east edge. Every flip-flop is a scan flip-flop except the
four stages of the reset synchronizer. Shift needs test_mode and scan_en
high and scan_clk (200 MHz) on clk. scan_en is also the test enable of all
clock gates.

Chain i runs from scan_in[i] through a segment of the top's flip-flops,
then through chain i of ``u_band0`` and ``u_band1`` (i from 0 to 3) or
chain i - 4 of ``u_band2`` and ``u_band3`` (i from 4 to 7), to
scan_out[i]. A partition's scan inputs take the top's segment only while
scan_en is high, and its scan outputs are held low while scan_en is low, so
scan_out is low in functional mode.

The kit's scan flip-flop has only an inverted output, so every flip-flop
inverts and a chain of odd length inverts its data. The lengths and
polarities below are those that the project's scan shift simulation traced
and shifted through the final netlists. Capture mode is not simulated.

.. include:: integration_figures.rst
   :start-after: .. begin scan
   :end-before: .. end scan

Power
-----

The supply pins are the M9 straps of the top's grid, 1.6 um wide over the
full height of the core. Their pitch per net is 5.4 um over the splitter
column, where the 16 SRAMs draw 25.6 mW, and 10.8 um elsewhere. The M9
straps join through M8, M7 and M6 to the M5 straps of the splitter column
and of the partitions, whose own supply pins are their M5 straps. The SRAM
supply pins are M4 rails under the M5 straps.

.. include:: integration_figures.rst
   :start-after: .. begin supply
   :end-before: .. end supply

For the static IR analysis the chip's bumps are taken as a 50 um array per
rail on M9. In block coordinates the VDD bumps are at (25 + 50i, 25 + 50j)
um and the VSS bumps at (50 + 50i, 50 + 50j) um, wherever they fall on the
die. Each bump is entered as source points on each M9 strap of its net
under its 16 um pad, at the bump and 6 um to either side along the strap
(``make power-sources`` writes them from the top's grid). The 3% static
drop per rail is shared as 2.5% for the top, from the bumps to the
partitions' M5 pins, and 0.5% inside a partition, which is 17.5 mV and
3.5 mV at the typical corner (0.70 V) at which the drop is analysed
(Santolina-TSA plan, Power grid and IR drop). The drops of the two levels
add.

.. include:: integration_figures.rst
   :start-after: .. begin ir
   :end-before: .. end ir

SRAM power in this analysis is 1.6 mW per macro, 76.8 mW for the 48
macros. The sign-off copies of the SRAM Liberty views have no power tables,
so that this figure is counted once. At the top the four partitions count
as macros, each with the power of its own sign-off.

.. include:: integration_figures.rst
   :start-after: .. begin power
   :end-before: .. end power

Estimates from the SRAM views
-----------------------------

The kit has one Liberty view per SRAM, at 0.70 V and 25 C. The slow and
fast corners use it with 10% of derate on the SRAM cells. These figures
rest on it and are estimates:

- setup and hold of all paths to or from an SRAM pin at SS and FF, which
  include the 50 ps hold at the SRAM inputs
- the 80 ps lead of the top's SRAM clock branch, chosen for that hold
- the SRAM minimum period checks
- the SRAM power, the block's power and the static IR drop

The SRAMs have no layout in the kit. The hand-off GDS holds
``fakeram7_128x64`` and ``fakeram7_256x32`` as empty cells, and sign-off's
DRC and LVS take them as their LEF pins.

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff/``,
each from its level's final database, with the technology setup script and
a manifest of the run name, the commit and a digest of every file. The
chip needs the top's views, and the partition's serve flat timing and the
merge of its layout.

=================  ===============================  ======================  ==================
View               Files                            Corners                 Modes
=================  ===============================  ======================  ==================
layout             ``tsa_top.gds`` (partition       none                    none
                   merged), ``tsa_band.gds``
netlist            ``tsa_top.v``, ``tsa_band.v``,   none                    none
                   final routed netlists with the
                   scan chains
abstract           ``tsa_top.lef``,                 none                    none
                   ``tsa_band.lef``
timing             ``tsa_top_slow.lib``,            SS 0.63 V 100 C,        functional only
                   ``_typical.lib``,                TT 0.70 V 25 C,
                   ``_fast.lib``, and the same      FF 0.77 V 0 C
                   for ``tsa_band``
parasitics         ``tsa_top_slow.spef``,           one extraction, copied  none
                   ``_typical.spef``,               to all three
                   ``_fast.spef``, and the same
                   for ``tsa_band``
constraints        ``tsa_top_func_slow.sdc``,       SS, TT and FF, one      functional, scan
                   ``_func_typical.sdc``,           file each               shift
                   ``_func_fast.sdc``,
                   ``tsa_top_shift_slow.sdc`` and
                   so on, and the same for
                   ``tsa_band``
technology         ``setup_platform.sh``,           none                    none
                   ``strip_liberty_power.py``
manifest           ``manifest.txt``                 none                    none
=================  ===============================  ======================  ==================

The Liberty views are written from the routed database with its extracted
parasitics, one corner per session, from the functional SDC without its
input driving cell. No view models scan shift, so shift timing at the chip
is done with the netlists, the parasitics and the shift SDCs. The kit has
one set of extraction rules, so the three parasitics files of a level are
the same extraction. The top is built and signed off on the partition's
views without the pin limits, and the manifest checks that the handed-off
partition Liberty is that view once its limit lines are taken out.

The SDCs stand alone. ``flow/common/handoff_sdc.tcl`` writes them from the
project's mode constraints on the final database, one session for each
mode and corner, and names itself in their first line. The project's
constraints take their reference from ``at_mean_arrival``, a procedure of
the sign-off installation. In the hand-off SDCs each budget is the same
number with ``-reference_pin`` on the register clock pin that this
procedure picks in that session, which is the one that sign-off picked.
The SDCs also set the clocks propagated. They read no file and name no
path.

To time a level from the hand-off alone, a session reads:

- the kit's cell Liberty at the corner for LVT, RVT and SLVT, of the
  releases SEQ 220123, AO 211120, INVBUF 220122, OA 211120 and SIMPLE
  211120, and the views of ``fakeram7_128x64`` and ``fakeram7_256x32``,
  all from the run-time platform that ``setup_platform.sh`` makes from the
  kit
- for the top, the partition's Liberty at the same corner
- the level's netlist, its parasitics and the SDC of the mode and corner

with on-chip variation and with recovery, removal and clock gating checks
on. OpenSTA needs the SEQ views without the condition ``(ENA) + (!ENA *
SE)`` on the clock gates' CLK to GCLK arc. In scan shift SE is held at 1,
the condition is then always true, and OpenSTA disables the arc that
carries the rising edge, so that no gated register is clocked. Sign-off
reads the same copies.

``make handoff-check`` does this in plain OpenSTA (``sta``) on a copy of
``build/handoff`` in a temporary folder, for both levels, both modes and
the three corners. Every file that a session reads lies inside the copy,
except the kit's views that the copy's ``setup_platform.sh`` links into it.
It compares the slack of every path that starts at an input or ends at an
output with sign-off's record of the same level, mode and corner, endpoint
by endpoint, and passes when every path is in both and no slack differs by
more than 0.5 ps. It is one of the project's own checks of ``make
signoff``.

Partition views
~~~~~~~~~~~~~~~

``tsa_band`` has its signal pins on M4, inputs on the west edge and outputs
on the east edge, except the response and reply_ready outputs, which go
back west to the top's configuration unit. Its supply pins are listed under
Power.

.. include:: integration_figures.rst
   :start-after: .. begin partition ports
   :end-before: .. end partition ports

The partition's budgets are set from the crossing delays of the routed
top, with their reasons in ``constraints/tsa_band_func.sdc``. Clocks,
uncertainty, driving cell, load and derates are those of the top, and every
delay is counted from the partition's own mean register clock arrival.

===========================  ===================  =====================
Ports                        Functional           Scan shift
===========================  ===================  =====================
``feed_*``                   input 350 ps, 0 ps   input 2,500 ps, 0 ps
``cfg_*``                    input 360 ps, 0 ps   input 2,500 ps, 0 ps
rst_n                        input 400 ps, 0 ps   input 2,500 ps, 0 ps
reply_valid, reply_data      input 200 ps, 0 ps   input 2,500 ps, 0 ps
scan_en, scan_in, test_mode  input 300 ps, 0 ps   input 2,500 ps, 0 ps
rsp_valid, rsp_data          output 520 ps, 0 ps  output 2,500 ps, 0 ps
reply_ready                  output 450 ps, 0 ps  output 2,500 ps, 0 ps
``out_*``, scan_out          output 600 ps, 0 ps  output 2,500 ps, 0 ps
===========================  ===================  =====================

Sign-off
--------

Each level is signed off by ``signoff run`` on its own layout, the top with
the partition's hand-off views. The state of the run that gave the figures
of this note:

.. include:: integration_figures.rst
   :start-after: .. begin signoff
   :end-before: .. end signoff

The open items of the design are listed in the README.

Figures of a run
----------------

The included figures are in ``doc/integration_figures.rst``, which
``scripts/integration_figures.py`` writes from a build after ``make
signoff``. It reads the hand-off views and their manifest, the sign-off
reports of both levels, the top's final DEF, the SRAM abstracts of the
run-time platform and the logs of the scan shift simulation. It checks
every view against the digest in the manifest and every report against the
handed-off layout. It stops at the first figure that it cannot find, with
a message that names it, and then leaves the output file as it was.

For the release run::

    python3 scripts/integration_figures.py build RUN -o doc/integration_figures.rst

RUN names the run when the manifest does not (``make handoff`` without
``HANDOFF_RUN`` writes ``run unnamed``). ``scripts/integration_figures_selftest.sh
BUILD`` runs the generator on copies of a build under ``/tmp``, once whole
and then with one input broken in each case, and fails unless every broken
copy is refused.
