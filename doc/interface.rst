Santolina-TSA interface
=======================

Santolina-TSA aligns the timing of four subcarrier bands of the hub DSP.
This document gives everything that is seen at the ports and registers of
the block top ``tsa_top`` and of the band partition ``tsa_band``, in enough
detail to build a bit-exact model. The floorplan, clocking and the
derivation of sizes are in the plan.

Conventions
-----------

A cycle is one period of ``clk``. An edge is a rising edge of ``clk``. A
value "in cycle c" is the value sampled at the edge that ends cycle c.
Signed values are two's complement. ``>>>`` is an arithmetic right shift,
which rounds toward minus infinity. ``sat12(v)`` limits v to the range
-2048 to 2047. All sums are exact (no intermediate wrap) unless a width is
stated.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - clk
     - in
     - 1
     - west
     - core clock; the shift clock in scan shift
   * - rst_n
     - in
     - 1
     - west
     - reset, active low, asserted asynchronously
   * - bin_valid
     - in
     - 1
     - west
     - a bin word is present
   * - bin_sob
     - in
     - 1
     - west
     - first word of a block (with bin_valid)
   * - bin_cfg
     - in
     - 1
     - west
     - a configuration word is present; ignored while bin_valid is high
   * - bin_x, bin_y
     - in
     - 256 each
     - west
     - 8 bins of polarization X and Y; bin i at [32i+31:32i], I in the
       upper 16 bits, Q in the lower 16 bits
   * - bandN_valid
     - out
     - 1
     - east
     - band N carries 2 bins per polarization
   * - bandN_sob
     - out
     - 1
     - east
     - first bins of a block of band N
   * - bandN_x, bandN_y
     - out
     - 48 each
     - east
     - 2 bins; bin j at [24j+23:24j], I in [24j+23:24j+12], Q in
       [24j+11:24j]
   * - bandN_skip, bandN_stuff
     - out
     - 1 each
     - east
     - a delay wrap; high only in the cycle of bandN_sob
   * - band0_reply
     - out
     - 1
     - east
     - band0_x and band0_y carry a configuration reply (band0_valid low)
   * - scan_en
     - in
     - 1
     - west
     - scan shift enable
   * - test_mode
     - in
     - 1
     - west
     - test mode; bypasses the reset synchronizer
   * - scan_in
     - in
     - 8
     - west
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - east
     - scan chain outputs

N is 0 to 3. In functional mode scan_en and test_mode are low.

Bin input
---------

A block is 512 bins per polarization, carried by 64 consecutive cycles with
bin_valid high. The first of them has bin_sob high. Word w (0 to 63) holds
bins 8w to 8w+7. Band b owns bins 128b to 128b+127, that is words 16b to
16b+15.

A block is accepted when its 64 words arrive without a gap. A block that is
cut short, by a cycle with bin_valid low or by a new bin_sob before its 64th
word, is dropped and counted in the top register DROPPED_BLOCKS. In the
second case the new bin_sob starts a new block. A word with bin_valid high
and bin_sob low outside a block is discarded without a count.

An accepted block must start at least 68 cycles after the start of the
accepted block before it. A dropped block places no limit on the block
after it, which may start in any later cycle, including the cycle that cuts
the dropped block short. Each accepted block is written to the block buffer
bank that the accepted block before it did not use. A dropped block does
not change the bank, so the block that follows it overwrites it there and
never reaches the bank from which the block before is still being read. A
dropped block therefore has no effect on the output other than its count.

Band output
-----------

Each band emits an accepted block as 64 consecutive cycles with bandN_valid
high, bandN_sob high in the first. Output word t (0 to 63) carries the
band's bins 2t and 2t+1 (band-local index k = 2t in bits [23:0], k = 2t+1
in bits [47:24]). The four bands emit a block in the same cycles unless a
band has an empty slot (see Band buffer). In any cycle with bandN_valid low
the data outputs of band N carry zero, except when band0_reply is high.

Latency. With coarse delay 0, the first output word of a block leaves 76
cycles after its first input word: if bin_sob is high in cycle 0, bandN_sob
is high in cycle 76. The specification's bound is 88 cycles.

Configuration
-------------

A configuration word is given in a cycle with bin_cfg high and bin_valid
low. It uses bin_x[63:0]; all other input bits are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - bin_x[31:0]
     - data (writes)
   * - bin_x[41:32]
     - register address
   * - bin_x[44:42]
     - target: 0 to 3 for band 0 to 3, 4 for the top, 5 to 7 none
   * - bin_x[45]
     - 1 for a write, 0 for a read
   * - bin_x[63:46]
     - ignored

Every configuration word enters one eight-entry request queue at the top.
A word that finds the queue full is dropped, and sets STATUS.request_lost.
The queue is served in order. The head of the queue is executed in a cycle
in which all three of these hold:

1. no band is fed a bin word in that cycle (the partition feed is idle);
2. every block accepted before the word arrived has been fed to the bands
   completely;
3. for a read, the reply queue has room for its reply, counting replies
   still on their way.

A request is executed at most once per cycle. Writes to a band register, to
a band table or to a top register are executed this way. Because each
execution waits for an idle feed cycle, a write given in the gap after
block n always reaches the band before block n+1 is fed, as long as the
host sends at most eight words in that gap, because the words of a gap
wait in the request queue until block n has been fed. Which block first
uses a band setting is given in Settings.

Reads return a reply through an eight-entry reply queue, in request order.
A reply leaves on band 0 in a cycle in which band 0 has no output word:
band0_reply is high, band0_valid low, and

.. list-table::
   :header-rows: 1

   * - Bits
     - Reply field
   * - band0_x[31:0]
     - read data
   * - band0_x[41:32]
     - register address of the read
   * - band0_x[44:42]
     - target of the read
   * - band0_x[47:45], band0_y
     - zero

A read of a target 5 to 7, or of an address that is not listed, returns
zero. A write to them, or to a register without write access, is ignored.
A reply is never dropped, since a read waits in the request queue while
the reply queue is full.

Top registers (target 4)
------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - STATUS
     - read, write 1 to clear
     - 0
     - [0] request_lost: a configuration word was dropped at a full
       request queue
   * - 0x001
     - DROPPED_BLOCKS
     - read
     - 0
     - [15:0] blocks cut short at the input, wrapping at 16 bits
   * - 0x002
     - IDENT
     - read
     - see text
     - 0x5453_4100 + COEF_WIDTH

Band registers (targets 0 to 3)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000 to 0x0FF
     - TABLE
     - write
     - none
     - entry a of the quarter-wave table: [31:16] cosine, [15:0] sine,
       each signed 16 bits; reads return zero
   * - 0x100
     - CONTROL
     - read, write
     - 0
     - [0] loop_enable, [1] coarse_delay (0 or 1 block), [2]
       error_invert
   * - 0x101
     - GAIN
     - read, write
     - 0
     - [2:0] gain step G, a gain of 2^G (6 dB steps)
   * - 0x102
     - SKEW_X
     - read, write
     - 0
     - [15:0] signed skew of polarization X, in units of 2^-16 sample
   * - 0x103
     - SKEW_Y
     - read, write
     - 0
     - [15:0] signed skew of polarization Y
   * - 0x104
     - DETECTOR
     - read, write
     - 0
     - [6:0] first bin f, [14:8] pair spacing s, [20:16] pair count n;
       counts above 16 are taken as 16
   * - 0x105
     - LOOP_GAIN
     - read, write
     - 0
     - [4:0] proportional shift kp, [12:8] integral shift ki
   * - 0x106
     - POWER_THRESHOLD
     - read, write
     - 0
     - [31:0] unsigned block power threshold
   * - 0x110
     - STATUS
     - read, write 1 to clear
     - 0
     - [0] table_lost: a table write was dropped at a full table queue
   * - 0x111
     - DELAY
     - read
     - 0
     - [16:0] tracked delay D, signed, sign-extended to 32 bits
   * - 0x112
     - INTEGRATOR
     - read
     - 0
     - [23:0] loop integrator, signed, sign-extended to 32 bits
   * - 0x113
     - ERROR
     - read
     - 0
     - [31:0] loop error e_w (see Loop filter), signed, of the last update
       that used it. It is kept while the loop holds or loop_enable is 0.
   * - 0x114
     - POWER
     - read
     - 0
     - block power P of the last block slot
   * - 0x115
     - DROPPED
     - read
     - 0
     - [15:0] blocks dropped by the band buffer, wrapping at 16 bits

Unused bits read as zero. Fields of read, write registers read back as
written. A read returns the value at the cycle after the one in which the
band executes it: the band registers the read address with the request and
selects the value in the next cycle. A write executed in the cycle before
the read is therefore seen, and a write executed in the cycle after it is
not.

Settings
--------

The band keeps the written value of each setting, and each unit that uses
a setting loads a shadow copy of it when the start of a block slot (see
Band buffer) reaches the unit. A slot therefore never uses a mix of old and
new settings.

.. list-table::
   :header-rows: 1

   * - Setting
     - Loaded at
   * - coarse_delay
     - the slot start at the partition input
   * - GAIN
     - the slot start at the gain stage
   * - SKEW_X, SKEW_Y
     - the slot start at the phase generator
   * - DETECTOR
     - the slot start at the detector
   * - loop_enable, error_invert, LOOP_GAIN, POWER_THRESHOLD
     - the slot start at the detector; used by the slot's loop update

Every unit loads its copy while the slot's block is being fed, and no band
write is executed then, so all units of a slot use the values written
before the slot started. The block that a slot reads out of the band
buffer is processed with the settings of that slot. A setting therefore
applies from the first block read out of the band buffer after the write
reaches the band. For a write given in the gap after block n this is the
block that leaves in slot n+1:

.. list-table::
   :header-rows: 1

   * - coarse_delay of slot n+1
     - Block that leaves in slot n+1
   * - 0
     - block n+1
   * - 1
     - block n, which was held in the band buffer when the write arrived

A change of coarse_delay written in the same gap also applies from slot
n+1. From 0 to 1, slot n+1 is empty and block n+1 leaves in slot n+2 with
the new settings. From 1 to 0, block n is dropped and block n+1 leaves in
slot n+1 with the new settings.

Band buffer
-----------

The band buffer holds two halves of one block each. The band counts block
slots: a slot starts each time a block start reaches the partition input.
Slot m is written into half m mod 2. Each half has an unread bit, cleared
by reset, set when a slot is written into it, and cleared when its block has
been read. With coarse delay d, slot m reads the half of slot m-d, one cycle
behind the writes. The bit of the half that slot m writes is set at the
start of slot m, before slot m checks the half it reads, so with delay 0 a
slot always emits its own block.

- If that half's unread bit is set when slot m starts, the slot emits that
  block (64 output words).
- Otherwise slot m emits nothing (an empty slot): bandN_valid stays low for
  that slot and the loop holds.
- A half whose unread bit is still set when a slot starts to write it
  again loses its block, which is counted in DROPPED.

So a change of delay from 0 to 1 gives one empty slot, and a change from 1
to 0 drops the held block. No block leaves twice, and no block from before
a reset leaves after it. With delay 1 the block written in slot m-1 leaves
in slot m, paced by the arrival of slot m, and is processed with the
settings of slot m.

Datapath
--------

Gain. Each 16-bit I or Q value x read from the band buffer becomes
``sat12(((x << G) + 8) >>> 4)``.

Phase. Slot m uses the tracked delay D(m-2) from the loop update of slot
m-2 (zero when there is none, for m < 2 after reset). For polarization p
the delay is ``tau_p = D(m-2) + SKEW_p`` (18 bits signed). The phase of
band-local bin k is

``acc = (tau_p * (k - 64)) mod 2^25``, ``phase = acc >> 15`` (10 bits).

The ramp is zero at the band centre (k = 64), so bin 64 keeps its phase
whatever the delay and skew. A change of D by one sample (65536), as at a
wrap, turns bin k by 2 pi (k - 64) / 512.

Coefficient. ``q = phase[9:8]``, ``a = phase[7:0]``. With table entry a
holding c in [31:16] and s in [15:0], and CW the coefficient width
(COEF_WIDTH, 10 as built), take ``c' = c >>> (16 - CW)`` and
``s' = s >>> (16 - CW)``. The coefficient (C, S) is (c', s') for q = 0,
(-s', c') for q = 1, (-c', -s') for q = 2 and (s', -c') for q = 3.

Rotation. A bin (I, Q) after gain becomes

``I' = sat12((I*C - Q*S + 2^(CW-2)) >>> (CW-1))``

``Q' = sat12((I*S + Q*C + 2^(CW-2)) >>> (CW-1))``

The rotated bins are the band's output.

Detector and block power
------------------------

Both use the rotated bins of the block slot, with the slot's DETECTOR
setting. For pair i (0 to n-1) the lower bin is L = f + i and the upper bin
is U = f + s + i. A pair whose U is above 127 is left out. The error e and
the real part r of the pair sum are

``e = sum over p in {X, Y} and pairs i of (Q_p[L] * I_p[U] - I_p[L] * Q_p[U])``

``r = sum over p in {X, Y} and pairs i of (I_p[L] * I_p[U] + Q_p[L] * Q_p[U])``

so that r + j e is the sum of L times the conjugate of U. Both are exact
signed values of at most 2^28 in magnitude. The block power is

``P = sum over p in {X, Y} and k = 0..127 of (I_p[k]^2 + Q_p[k]^2)``

as a 32-bit unsigned value. An empty slot has P = 0 and no e or r.

Loop filter
-----------

The loop runs one update per block slot, after the slot's detector sums.
Besides the integrator and D it keeps a wrap count w (0 to 511), the number
of skips less the number of stuffs, modulo 512. With the slot's loop
settings:

- If loop_enable is 0, the integrator, D and w are set to zero and no wrap
  is flagged.
- Otherwise, if the slot is empty or ``P < POWER_THRESHOLD``, the loop holds:
  the integrator, D and w keep their values and no wrap is flagged.
- Otherwise, with the loop error e_w given below:

  ``integrator = sat24(integrator + (e_w >>> ki))``

  ``v = clamp((e_w >>> kp) + integrator, -65535, 65535)`` (the new
  integrator)

  ``D = D + v``. If D is then above 65535, 65536 is subtracted, w is
  incremented and a skip is flagged. If D is below -65536, 65536 is added,
  w is decremented and a stuff is flagged.

``sat24`` limits to -2^23 to 2^23-1. D is in units of 2^-16 sample and
stays within one sample of zero. A sample is one sample period of the
block's 512-point time-domain signal, the step by which a skip or stuff
moves the signal downstream.

Loop error. Slot m is rotated with D(m-2). A wrap moves the rotation of the
slots after it by one sample, which the skip or stuff makes up downstream,
and turns every pair product by 2 pi s / 512, where s is the pair spacing.
The loop error turns the pair sum back by the wrap count w(m-2) that goes
with D(m-2) (zero when there is none), so that the loop tracks the delay as
if D had not wrapped. With e and r negated when error_invert is 1 and

``n = (s * w(m-2)) mod 512``, ``q = n[8:7]``, ``a = n[6:0]``,

``c = T(128 - a)``, ``t = T(a)``, with
``T(a) = floor(1024 * sin(2 pi a / 512) + 0.5)`` for a = 0 to 128,

the rotation (C, S) is (c, t) for q = 0, (-t, c) for q = 1, (-c, -t) for
q = 2 and (t, -c) for q = 3, and

``e_w = (e * C - r * S) >>> 10``

With w(m-2) = 0, e_w is e, or -e when error_invert is 1.

The result of the update of slot m, D(m) with w(m) and its skip or stuff
flag, is used by slot m+2 (the second slot after it, in the band's own
count, at any block spacing). A skip or stuff flag is raised with bandN_sob
of slot m+2. If slot m+2 is empty, the flag is raised with the next block
that leaves the band instead. A block raises at most one flag of each kind:
where a waiting flag meets the flag of a later update of the same kind, the
block raises one of them and the next block that leaves the band raises the
other, so each wrap leaves the band as exactly one flag.

The figure ``loop_blocks`` (blocks from the block whose error is measured
to the first block rotated with the result) is therefore 2.

Tables
------

The four tables of a band hold equal contents. A slot that emits a block
reads them in cycles 69 to 132, where bin_sob of the block that starts the
slot is high in cycle 0 (2 to 65 cycles after feed_sob at the partition).
An empty slot does not read them. A table write is registered once in the
band, enters a four-entry table queue in the next cycle and is written to
all four tables in the first cycle after that in which the tables are not
read. It takes effect from the first block read out of the band buffer
after it is written. A write that finds the table queue full is dropped
and sets STATUS.table_lost.

Reset
-----

rst_n may fall and rise at any time. The reset synchronizer clears two
stages asynchronously and passes their output through two plain stages, so
the reset that the logic sees is asserted and released only just after a
rising edge of clk. In test_mode the synchronizer is bypassed and rst_n
acts directly (see Reset in test mode).

Assertion. Let rst_n be first sampled low at the edge that ends cycle c.
Bin and configuration words from cycle c on are lost. The reset reaches the
output registers at the edge that ends cycle c+2, so the control outputs
(bandN_valid, bandN_sob, bandN_skip, bandN_stuff, band0_reply) carry on in
cycles c+1 and c+2 as if there were no reset and are low from cycle c+3. A
fall of rst_n close to an edge may be taken at that edge or at the next
one.

Release. Let E be the first edge at which rst_n is sampled high. Words
sampled at edges E to E+3 are ignored, and the first bin or configuration
word that can be accepted is the one sampled at edge E+4.

A pulse of rst_n that falls and rises within cycle c, so that no edge
samples it low, acts as a reset with that c and with E the edge that ends
cycle c. In test mode it has no effect.

Reset clears every control register: valid and start flags, queues, block
counts, the band buffer's unread bits, the integrator and D, the slot
count, every band register to its reset value, and every top register. It
does not clear the tables or the SRAM contents. The control outputs stay
low until the first block or reply after reset leaves, and are never
unknown. A block or request in flight when reset is asserted is lost.

Because the tables are not reset, loop_enable is 0 after reset. The host
loads the tables and then sets loop_enable.

Reset in test mode. With test_mode high, rst_n reaches the registers of
the top at the edge that samples it. Each partition registers rst_n once
more at its input, so its registers follow one edge later, except its
output register, which takes rst_n at the same edge as the top. Let rst_n
be first sampled low at the edge that ends cycle c. Bin and configuration
words sampled while rst_n is low are lost, and the control outputs are low
in cycle c+1.

If rst_n is sampled high again at the edge that ends cycle c+1 (a reset of
one cycle), the stages behind the output register have not been cleared
yet. Every band then emits in cycle c+2 exactly the output word that it
would have emitted in that cycle without the reset, with its bandN_sob,
bandN_skip and bandN_stuff, and band0_reply stays low. A band with no word
due in cycle c+2 stays idle. After a longer reset the outputs stay low in
cycle c+2 as well. In both cases the control outputs are low from cycle
c+3 until the first block or reply after reset leaves.

Release in test mode has no delay. The first bin or configuration word that
can be accepted is the one sampled at edge E, the first edge at which rst_n
is sampled high.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two writes to one register
     - executed in request order; the later value stays
   * - a write and a read of one register
     - executed in request order; a read after a write returns the new value
   * - a write to a setting while a block is in the band
     - the block keeps its slot's shadow copy; the write is used from the
       first block read out of the band buffer after it (see Settings)
   * - a table write while the tables are read
     - the write waits in the table queue and takes effect from the next
       block read out of the band buffer (see Tables)
   * - a request at a full request queue
     - dropped, STATUS.request_lost set
   * - a table write at a full table queue
     - dropped, band STATUS.table_lost set
   * - a read while the reply queue is full
     - waits in the request queue, keeping order
   * - a reply and an output word of band 0
     - the output word has priority; the reply waits for an idle output
       cycle
   * - a write 1 to clear STATUS and a new event in one cycle
     - the event wins; the bit stays set
   * - a block written into a half whose block was not read
     - the old block is dropped and counted in DROPPED
   * - a bin word and a configuration word in one cycle
     - the configuration word is ignored

Partition ports
---------------

``tsa_band`` has the ports below. They are internal to the block and are
given for the partition's own sign-off.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - clk
     - in
     - 1
     - clock
   * - rst_n
     - in
     - 1
     - synchronous reset, active low, from the top's synchronizer one
       stage ahead of the top's own reset; the band registers it once for
       its output register and once more for the rest
   * - feed_valid, feed_sob
     - in
     - 1 each
     - feed word present, first word of a block
   * - feed_x, feed_y
     - in
     - 64 each
     - band-local bins 2t and 2t+1 of feed word t; bin j at [32j+31:32j],
       I in the upper half
   * - cfg_valid, cfg_write
     - in
     - 1 each
     - register request, write (1) or read (0)
   * - cfg_addr, cfg_wdata
     - in
     - 10, 32
     - register address and write data
   * - rsp_valid, rsp_data
     - out
     - 1, 32
     - read data, two cycles after the read request, with the value of the
       cycle after the request
   * - reply_valid, reply_data
     - in
     - 1, 96
     - reply word for the output; reply_data[95:48] goes to out_x and
       [47:0] to out_y
   * - reply_ready
     - out
     - 1
     - high in cycle c when a reply word given in cycle c+1 will be taken
   * - out_valid, out_sob
     - out
     - 1 each
     - as bandN_valid, bandN_sob
   * - out_x, out_y
     - out
     - 48 each
     - as bandN_x, bandN_y
   * - out_skip, out_stuff
     - out
     - 1 each
     - as bandN_skip, bandN_stuff
   * - out_reply
     - out
     - 1
     - the output carries a reply word
   * - scan_en, test_mode
     - in
     - 1 each
     - scan shift enable, test mode
   * - scan_in, scan_out
     - in, out
     - 4 each
     - scan chains

Feed. Feed words of a block come in 64 consecutive cycles with feed_valid
high, feed_sob in the first. A band request (cfg_valid) is given only in a
cycle with feed_valid low. The feed of every band carries the same blocks
in the same cycles.

Reply. A reply word given with reply_valid high in cycle c+1, after
reply_ready was high in cycle c, leaves on out_x and out_y with out_reply
high in cycle c+2. reply_valid is never high in a cycle that does not
follow a cycle with reply_ready high.

Scan. Every flip-flop is on a scan chain except the four synchronizer
stages. The scan flip-flop of the kit has only an inverted output, so a
chain may invert its data. The RTL declares the scan ports, with scan_out
tied low, and the flow stitches the chains. scan_out passes the chain only
while scan_en is high and is low otherwise.
