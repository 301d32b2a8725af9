Specification
=============

The grid-sample engine warps and splats 16x16 output tiles from 32x32 source
windows along per-pixel flow records, for the frame-interpolation unit of a
video accelerator. It is built in ASAP7 as two levels: the slice partition
``gse_slice``, hardened once and placed NUM_SLICES times, and the top ``gse``,
which holds the spine logic between the slices. The core clock ``clk`` runs at
1.125 GHz (888.9 ps) at the slow corner (SS, 0.63 V, 100 C); the register
ring runs on ``ring_clk`` at 100 MHz, asynchronous to it. The ports, data
formats and arithmetic are given in the interface document; this document
gives the structure that meets them.

Rates
-----

Each slice processes one pixel per cycle: a sample per output pixel, or a
splat per source pixel. The rates below hold for a fabric that offers one
512-bit beat per cycle in strict round-robin over the slices and waits while
``s_axis_tready`` is low, over the steady state of a long run.

.. list-table::
   :header-rows: 1

   * - Mode
     - Beats per tile
     - Slice cycles per tile
     - Bound at 8 slices
     - Bound at 6 slices
   * - splat
     - 192
     - 1024 + 128 drain + about 30 = 1182 (1171 measured in a slice test)
     - 8 x 256 / (8 x 192) = 1.333 px/cycle (ingress)
     - 6 x 256 / 1182 = 1.30 px/cycle (slice)
   * - sample
     - 160
     - 128 window beats at 1/NUM_SLICES per cycle, then 256
     - 1.60 px/cycle (ingress)
     - 1.60 px/cycle (ingress)

The specification's goal is 900 + 50 x NUM_SLICES output pixels per 1000
cycles in both modes (1300 at 8 slices, 1200 at 6). The splat bound at 8
slices leaves 2.5%, so a splat slice must never stall its reads on the source
banks, and the ingress must never wait for a credit in steady state.

Slice
-----

The slice's units, in data-flow order:

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - 1
     - ``gse_slice_input``
     - Beat buffer, tile sequencer, window writes, splat FIFO and its bank
       arbitration, record unpacking, beat counting, malformed tiles,
       accumulator clear, drain start
   * - 2
     - ``gse_flow_decode``
     - Position, integer and fraction parts, bounds, parity bank and address
       of each tap; bilinear weights of sample taps
   * - 3
     - ``gse_bilinear_sampler``
     - Four source-bank reads, tap crossbar, bilinear sums for both frames
   * - 4
     - ``gse_mask_blend``
     - Occlusion-mask blend of the two frames
   * - 5
     - ``gse_splat_weight``
     - Depth weight by table and shift, tap weights as (e x wx) x wy, tile
       bounds and minimum weight, channel terms
   * - 6
     - ``gse_accumulate``
     - Four parity lanes, read-modify-write with same-entry forwarding
   * - 7
     - ``gse_drain``
     - Two pixels per cycle in raster order, clearing each entry, drain port
   * - 8
     - ``gse_bist_collar``
     - Memory test muxes, compare and fail bits

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bank
     - Macro
     - Wrapper
     - Use
   * - SB0 to SB3
     - fakeram_256x64 (single port)
     - ``gse_sram_256x64``
     - Sample: window word of parity (y & 1, x & 1) at address
       (y >> 1) x 16 + (x >> 1); bank index 2 (y & 1) + (x & 1). Splat: the
       input FIFO
   * - AB0 to AB3
     - fakeregfile_64x64 (read port, write port)
     - ``gse_regfile_64x64``
     - Channel sums of tile pixel (x, y): bank 2 (y & 1) + (x & 1), address
       (y >> 1) x 8 + (x >> 1); red in bits 20:0, green 41:21, blue 62:42
   * - NB0 to NB3
     - fakeregfile_32x46 (read port, write port, bit write mask)
     - ``gse_regfile_32x46``
     - Weight sum of the same pixel: word address >> 1, bits 22:0 for an even
       address and 45:23 for an odd one, written with the mask

All macros are clocked by ``clk``. Read data is registered in the macro: an
address presented in one cycle gives its word in the next. A register-file
read and write of one address on one edge return the old word. The
wrappers hold behavioural models of the macros' real ports; the kit's own
simulation models have other ports or OR the written data into the word.

Splat FIFO
~~~~~~~~~~

In splat mode the four source banks form a FIFO of whole groups. A group
(three beats: 16 pixel words and 8 record words, two records each) occupies
six consecutive rows of all four banks, so the FIFO holds 42 groups in rows 0
to 251.

.. list-table::
   :header-rows: 1

   * - Word
     - Bank
     - Row within the group
   * - pixel k (0 to 15)
     - k mod 4
     - k div 4
   * - record word j (records 2j and 2j + 1, j = 0 to 7)
     - 1, 3, 2, 0 for j mod 4 = 0, 1, 2, 3
     - 4 + j div 4

Each beat therefore writes exactly two words into each bank. The reader
starts a group once its three beats are written, and reads pixel k in one
cycle with record word k / 2 in the same cycle for even k, holding the record
word for pixel k + 1. The two reads of a cycle always fall in different
banks, so at most two banks are read in any cycle. A write buffer of two beats
writes each word in a cycle in which its bank is not read; reads take
priority and never wait for writes.

The beat buffer is the slice's entry register and three further entries,
which match the four credits. In splat mode the head entry is the write
buffer: every bank is free of reads in at least two cycles of any four, so a
beat is written within four cycles, against the 5.3 cycles per beat that a
slice receives at full splat rate. A malformed tile abandons a partly written
group and skips the groups not yet read.

Sample window
~~~~~~~~~~~~~

A window beat holds a 4x2 block, two words for each bank, and is written in
two cycles. The window of the next sample tile is written only after the
last record of the current tile has read its taps, and a splat tile's beats
enter the FIFO only after the previous sample tile has read its last tap. In
the record phase each output pixel reads its four taps in one cycle, one from
each bank.

Accumulation
~~~~~~~~~~~~

Each lane owns one AB and one NB bank and takes at most one tap per cycle.
A lane reads its entry, adds the tap and writes the saturated sums back. The
write of a tap commits three cycles after its read is issued, at the edge
that ends the cycle after its sums are formed, so forwarding covers taps one,
two and three cycles apart, the last being a read and a write on the same
edge. Every read of an entry whose write has not committed by the edge
on which the read is captured, the same edge included, takes the pending sum
from the lane's forwarding registers instead of the bank. The loop from a
forwarded sum to the next sum is one cycle: a 23-bit add, a saturation and a
select.

After reset the slice writes zeros to every entry of the AB and NB banks (64
cycles) before its first tile accumulates; it returns its credits at once, and
beats wait in the buffer. The drain clears every entry as it reads it, also
for a malformed tile, whose drain beats carry zeros.

A tile takes its configuration as its first beat enters the slice's entry
register, from the ingress skid buffer (interface, Configuration). The memory test collar shows a fail bit
three cycles after the read reaches the slice's port.

Clock gating and test
~~~~~~~~~~~~~~~~~~~~~

The sample datapath (units 3 and 4) is clocked through a gate that is closed
in splat tiles, and the splat datapath (unit 5) through one that is closed in
sample tiles. Every gate is open while its domain is in reset, and
``scan_en`` opens it. The clock gates (ICGx1) and synchronisers are wrapped
in ``gse_clock_gate`` and ``gse_sync``. Every register uses a synchronous
reset or none, because the kit's scan flip-flops have no asynchronous reset.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Ingress
     - ``gse_ingress``
     - Two-entry skid buffer whose first entry is the input register, with
       an ``s_axis_tready`` register set from the registered occupancy alone
       (no port input reaches it); per-slice credit counters; absent-slice
       drop; spine pipeline of one register stage per pair of slice columns
   * - Normalizers
     - ``gse_normalizer``
     - One per slice row, two pixels per cycle, round-robin drain grant,
       six-stage pipeline: normalized weight, 13-bit table reciprocal that is
       never high, truncated multiply, and one exact correction step that
       chooses q or q + 1
   * - Egress packer
     - ``gse_egress``
     - A buffer of four beats for each row, filled a quarter beat at a time;
       interleaving of the two rows' beats; a two-entry output skid in which
       ``m_axis_tready`` drives the D input of one register only
   * - Register ring node
     - ``gse_ring_node``
     - Frame decoding and forwarding, registers, configuration and status
       handshakes (``ring_clk``)
   * - Memory test controller
     - ``gse_mbist_ctrl``
     - March C- sequencer, fail map
   * - Reset synchronisers
     - ``gse_reset_sync``
     - Two stages for each reset; the core reset is registered once more
       and pipelined along the spine to the slices

The normalizer pipeline never stalls. Each drain credit reserves a quarter
beat in its row's egress buffer, and four credits return when a whole beat
moves into the output skid, so no buffer is needed at the normalizer's
input. A depth of four beats runs a drain at about 89% of its full rate, which
still meets both rate goals.

Reset sequence
~~~~~~~~~~~~~~

``rst_n`` passes two synchroniser stages. The second stage clears the
``s_axis_tready`` register and feeds a third stage, which resets the core
logic, so ``s_axis_tready`` is low no later than the edge at which the core
enters reset. The core reset then passes the spine's register stages to the
slices, and each slice registers it once more for each of its units, so a
slice enters and leaves reset one cycle after its port. After release, ``s_axis_tready`` rises only when every slice's
counter holds four credits and the configuration has arrived from the ring.

After a core reset the core takes a configuration only from a request that it
sees rise after its own reset has ended, while ``ring_rst_n``, synchronised
into ``clk``, shows the ring out of reset; while the ring is seen in reset it
acknowledges no request. A request that is already high then is acknowledged
but not taken, and must fall and rise again. Until such a request arrives the
configuration counts as missing, so after both resets the ingress opens only
once the ring node has left reset and sent its defaults, whichever reset ends
first.

Neither handshake's sender is reset with its domain (``gse_handshake_send``).
Its request and its acknowledge synchroniser have no reset, so a request
rises only while the acknowledge is low and stays high, with its data, until
the acknowledge is seen, in reset too; a reset of one domain alone therefore
never cuts a transfer that the other domain may be capturing. With its start
input high, the sender's next request is the inverse of its synchronised
acknowledge, so its state is defined from power-up once the receiver's
acknowledge is, and the request that it may hold then is acknowledged but not
taken.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - Held by case analysis
     - Timed
   * - func
     - 888.9 ps
     - 10 ns
     - ``test_mode`` = ``scan_en`` = ``mbist_en`` = 0
     - Functional paths; capture of scan
   * - shift
     - 10 ns
     - 10 ns
     - ``test_mode`` = 1; ``scan_en`` free
     - Scan chains, ``scan_en`` to every scan enable, capture at 10 ns
   * - mbist
     - 888.9 ps
     - 10 ns
     - ``mbist_en`` = 1, ``scan_en`` = ``test_mode`` = 0
     - Memory test collars and controller

Uncertainty is 27 ps for setup and 8 ps for hold in every mode, with 5%
derates early and late on cells and nets and 10% on the memory macros, whose
models are typical only. Setup is closed at SS with maximum RC and hold at SS
and FF. ``ring_clk`` is asynchronous to ``clk``; the only paths between them
are the reset synchronisers and the two four-phase handshakes, each bounded by
a maximum delay. Every register is a scan flip-flop (SDFHx1, with only a QN
output, so chains invert). Each slice has two chains and the top two, one of
them on ``ring_clk``. The chains are stitched after global placement in a
serpentine over the flops, with the flops behind one clock gate kept
together to limit the skew between neighbours in a chain. No chain changes
clock, so none needs a lockup latch. A synchroniser's first stage is always
followed in its chain by its own second stage, so its output still feeds
that stage alone.

Every memory macro's clock pin is taken off the tree builder's macro tree and
hung on a leaf buffer of its own beside the pin, driven from the same net as
the nearest register leaf's buffer, so that the macros and the registers
around them see one insertion delay and no register leaf carries a macro's
pin.

Clock tree of the top
~~~~~~~~~~~~~~~~~~~~~

A hold check between two registers counts on-chip variation on the part of
their clock paths that they do not share. With the early and late derates of
0.95 and 1.05, a launch path of delay U\ :sub:`L` and a capture path of
delay U\ :sub:`C` behind their last common point ask for a data delay of
about

   0.05 (U\ :sub:`L` + U\ :sub:`C`) + t\ :sub:`hold` + 8 ps

beyond the skew between them, where 8 ps is the hold uncertainty. Each
slice adds its own insertion delay behind its ``clk`` pin, 272.4 ps at SS and
172.8 ps at FF (the mean of the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the slice's views), so a path across a
slice's edge always has that much on the slice's side. The tree builder's
own structure gives the slices' pins a macro tree that parts from the
register tree at the clock root, so that the whole insertion delay, about
700 ps at SS on each side, was uncommon, and every slice-to-spine and
ingress path needed about 70 ps of data delay at SS.

The top's clock is therefore a trunk of strong buffers with late branches
(flow/scripts/cts_trunk.tcl):

.. list-table::
   :header-rows: 1

   * - Part
     - Cells and place
     - Drives
   * - Root buffer
     - BUFx16f (SLVT), where the ``clk`` wire from the south edge enters the
       spine
     - The centre buffer on the spine's middle line above it
   * - Two half trunks
     - BUFx16f (SLVT) at most 100 um apart along the spine's middle line
     - Each half: a node half way between its outer taps, then its taps
   * - Taps
     - One BUFx16f (SLVT) a slice column, on the middle line at the column's
       ``clk`` pins; the middle column of three has two taps, one for each
       pin
     - A driver beside each slice ``clk`` pin of the column, and the column
       buffer
   * - Column buffer and column delay
     - BUFx16f (SLVT) at the tap, behind a chain of BUFx2 (SLVT)
     - A register driver and a gate driver
   * - Register and gate drivers
     - BUFx16f (SLVT), each behind its own chain of BUFx2 (SLVT)
     - The tree builder's trees to the registers, and to the clock gates of
       the column's share of the spine, cut half way between taps

Every tap lies behind the same number of trunk buffers and about the same
length of wire, so that the six slice pins arrive within a few picoseconds
of each other at every corner, and no delay buffer stands on the trunk. The
delays are set after the tree builder has built the trees below the drivers
(flow/scripts/cts_trunk_balance.tcl). First, the registers behind each clock
gate and the ungated registers of a tap are brought to the latest group of
that tap, by BUFx2 (SLVT) buffers ahead of the gate or the register driver.
Each buffer is kept only while it brings the group's mean arrival nearer to
the latest group's at SS and FF together, because a delay buffer and a tree
scale differently between the corners. Then the column delay puts the mean
of the tap's registers as far behind the slices' registers at SS as ahead
of them at FF, where a slice's registers are taken at its pin's arrival plus
the insertion delay above. The port registers belong to the same groups, so
they stay at the mean arrival from which the port budgets count.

The middle column's west tap drives the upper slice's pin (slice 1) and the
spine from the west cut to the column, its east tap the lower slice's pin
(slice 4) and the spine east of the column. The cuts between taps lie half
way between their columns.

A path from a slice into the spine, or back, then parts at the tap of its
column, or for slice 1 and 4 with the other half of the middle column at the
centre buffer. Its slice side is the pin driver and the slice's own tree,
which lies inside the view's clock-to-output arc, and its spine side the
column delay, the driver and the register tree, which the column delay
makes about as long. The view's arc carries the early derate of 0.88 that
the top's constraints put on the slice views, so a slice output into the
spine asks for about
0.12 x 272 + 0.05 x 300 = 48 ps at SS and 31 ps at FF, against about 90 and
60 ps with the tree builder's structure. Paths between taps part on the
trunk, and paths from the input ports have no common part at all, because
their input delay counts from a register's clock pin, and they ask for 0.1
times the insertion delay. That is the reason to keep the trunk short.

The flow repairs hold after the tree and after global routing with the
kit's hold buffers HB1xp67 to HB4xp67 (RVT), which the platform's dont-use
list bars with its other small cells, and with BUFx2. HB4xp67 delays about
34 ps at FF against 13 ps for BUFx2, so each input takes about one cell
where it took four. The margin is 10 ps. Timed on the
same routed top with placement parasitics and with sign-off's extraction,
the hold slack of the endpoints near failing differed by 9.1 ps or less for
99% of them at FF, and flat timing reads the slice edges as the views do, so
the margin covers the parasitic estimate alone (runs/top-clock-trunk.rst).

.. list-table::
   :header-rows: 1

   * - Figure, SS and FF, placement parasitics in the flow log
     - Limit
   * - Spread of the six slice ``clk`` pins
     - 10 ps
   * - Mean of a register group against the latest group of its tap
     - One BUFx2 (SLVT) step
   * - Spine registers after the slices' registers, each tap
     - Equal and opposite at SS and FF, within one BUFx2 (SLVT) step
   * - Port registers against the mean arrival, extracted
     - 44.4 ps (port skew)
   * - Slew at register and slice ``clk`` pins, extracted
     - 60 ps

Registers that drive an output port through at most a few buffers or
inverters stand beside the port's pin, so that the output budget is spent on
the wire outside the block.

Floorplan
---------

Slice
~~~~~

The slice is a rectangle of about 1.5:1, its outline set from the first
synthesis so that standard cells and macros fill 54% of the core. Every pin
lies on the long south edge, which faces the spine in the upper row; the lower
row is the same abstract mirrored about the x axis. The ``in_`` pins sit in
the middle of the edge with ``dr_`` and ``bist_`` beside them.

The four source banks lie along the far (north) long edge as two pairs whose
pin edges face each other across 10 um channels, where the tap crossbar sits.
The accumulation and normalization banks stand in columns along the short
edges, pins facing inward, even-x banks (AB0, AB2, NB0, NB2) west and odd-x
banks east, each beside its accumulation lane. The logic fills the space
between the macros and the south edge; soft blockages keep cell clusters out
of the channel mouths.

Top
~~~

The slices stand in two rows of NUM_SLICES / 2 about a horizontal spine of
about 70 um, with plain channels of at most 12 um between them. The spine
holds, west to east, the ingress, the ring node and memory test controller,
the normalizers and the egress packer. Ingress pins lie on the west edge
within the spine's height, egress pins on the east edge within it, and the
ring, test, clock and reset pins on the south edge. The scan pins of each
slice's chains stand on the south edge below that slice's column, so that
each chain crosses the lower row once, on M7. The worst vertical cut of
the spine carries about 1,050 horizontal wires (the 525-bit ingress bus, two
merged drain buses of about 180 bits, configuration, status and test).

Slices route signals on M2 to M6 and keep their grid at or below M6. The top
routes signals on M2 to M7. M8 and M9 carry only VDD and VSS.

Outline and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit c71e9fa once both levels had been routed to GDS.
Any later RTL change names, in its commit, the report, review finding or
failing test that calls for it. The outlines below are frozen with it, in um,
and checked by ``make check-outline``. Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The source banks' write data is selected by the tile kind
       (``cons_splat``) instead of ``window_go``
     - Slice sign-off of 6b168c3: setup -21.7 ps at SS on nine write-data
       pins of ``u_sb2``, on a path from the beat buffer's read pointer
       through the head beat's last flag into the data select
   * - The slice's ``slice_id`` input is removed, and ``test_mode`` holds
       every macro disabled
     - Neither input had a function inside the slice, and a hand-off abstract
       carries no pin that nothing reads
   * - The handshake sender's request and acknowledge synchroniser leave its
       reset (``gse_handshake_send``), and the configuration receiver
       acknowledges no request while the ring is seen in reset
       (``gse_handshake_receive``)
     - ``make check-rtl-rules``, with the four-phase rules checked through
       the sender's own reset: in the resets and config runs the status
       sender dropped its request before its acknowledge in a core reset
       alone, reloaded its data while the ring could be capturing it and
       relaunched while the ring still acknowledged the cut transfer. The
       receiver's change keeps the four-state reset check passing: with the
       sender mended alone, a four-state power-up of a generic-gate synthesis of the top
       left the configuration handshake unknown and ``s_axis_tready`` low


.. list-table::
   :header-rows: 1

   * - Level
     - Die (x0 y0 x1 y1)
     - Core (x0 y0 x1 y1)
     - Starting utilisation
   * - ``gse_slice``
     - 0 0 176.219 118.977
     - 2.160 2.160 174.042 116.640 (171.882 x 114.480)
     - 54% of the core for the first synthesis's cells and the 12 macros
       (CORE_UTILIZATION); 53.3% measured after placement
       (runs/slice-place.rst)
   * - ``gse``
     - 0 0 560.736 319.680
     - 5.400 5.400 555.336 314.280 (549.936 x 308.880)
     - set by the slices: two rows of three with 10.5 um channels, a 70.54 um
       spine and 5.4 um margins, rounded up to the 0.432 x 0.54 um grid. 78% of
       the core counting the slices at the floorplan; 19.9% of the area
       outside the slices in the routed top (``make check-outline``,
       runs/signoff-top.rst)

Power grid
----------

VDD and VSS bumps alternate on a 50 um checkerboard centred on the die, with
16 um pads and a VDD bump at the south-west corner, and are the only feed
points. The grid is sized for the slices' density (2.1 to 2.45 W/mm2
including the memory power model) rather than the die average (about 1.5
W/mm2). A slice's current enters its M6 pin straps from the top's M7 straps
and crosses the slice sideways only on those M6 straps and on the top's M8,
so both are dense.

At the top, M8 and M9 carry only the supply, as 2 um straps 1 um apart with
VDD and VSS alternating, which is the widest strap and the long-edge spacing
of the kit's rule deck. Each net has a strap every 6 um and covers a third of
either layer, and every 16 um pad covers at least two M9 straps of its own
net. M9 also forms the block's supply pins. M7 straps 0.544 um wide cross the
whole die at a pitch of 2.7 um for each net, so that every slice pin strap
meets a VDD and a VSS strap every 2.7 um. The spine and the channels have
M1/M2 rails and M5 and M6 straps at 5.4 um, which the slices cut.

The slice grid ends at M6, whose straps, 0.416 um wide at a pitch of 1.35 um,
are the slice's supply pins. M5 straps run at 2.7 um, twice the stock
density, and at 1.35 um over the memories, where they take the macros' M4
supply bars up to M6. The rails are on M1 and M2. The drop of the earlier
grid (8 um M9 straps, M8 at 12.5 um, M7 at 5.4 um, slice M6 at 2.7 um) and of
each step towards this one is recorded in runs/ir-breakdown.rst.

The static drop limit is 3% of 0.7 V (21 mV) at 1.25 times the peak workload,
that is 2.4% at the workload's own power. It is shared as 1.8% for the top and
0.6% for the slice, since the drops of the two levels add.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - Path
     - Outside
     - Left inside
   * - ``s_axis_*`` in, ``s_axis_tready`` out
     - 580 ps
     - 309 ps less 27 ps uncertainty: pin to register at the west edge
   * - ``m_axis_*`` in and out
     - 400 ps
     - 489 ps less uncertainty
   * - ``ring_in*``, ``ring_out*``
     - 4.5 ns of 10 ns
     - 5.5 ns
   * - Accumulate loop
     -
     - clock to output, select, 23-bit add, saturation and setup: about
       610 ps, 760 ps with derate and uncertainty

Every slice port is registered inside the slice, and a spine register lies at
most about 160 um of wire from each slice pin. The slice's own budgets are
given with the constraints.
