Interface
=========

The grid-sample engine (``gse``) receives 16x16 output tiles as a stream of
512-bit beats, computes each output pixel by bilinear sampling or by softmax
splatting, and returns the tiles as a stream of 256-bit beats. A register ring
on its own clock configures it and reads its status. This document gives what
is visible at the ports of ``gse`` and of the slice partition ``gse_slice``,
the data formats, the arithmetic, and the outcome wherever two requests meet.
Bit 0 is the least significant bit of every field.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 888.9 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``s_axis_tdata``
     - in
     - 512
     - clk
     - Ingress beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - Ingress valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - Ingress ready, driven by a register
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - Last beat of a tile
   * - ``s_axis_tdest``
     - in
     - 3
     - clk
     - Slice that the beat is for
   * - ``s_axis_tuser``
     - in
     - 8
     - clk
     - Tile mode, frame select and tag (below)
   * - ``m_axis_tdata``
     - out
     - 256
     - clk
     - Egress beat, eight pixels
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - Egress valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - Egress ready, read only by registers
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - Last beat of a tile
   * - ``m_axis_tdest``
     - out
     - 3
     - clk
     - Slice that produced the tile
   * - ``m_axis_tuser``
     - out
     - 8
     - clk
     - Tag, bad flag and mode (below)
   * - ``ring_in``
     - in
     - 8
     - ring_clk
     - Ring byte from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - Ring byte valid
   * - ``ring_out``
     - out
     - 8
     - ring_clk
     - Ring byte to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - Ring byte valid
   * - ``mbist_en``
     - in
     - 1
     - static
     - Memory test mode; starts the memory test after the core reset
   * - ``mbist_done``
     - out
     - 1
     - clk
     - Memory test finished
   * - ``mbist_fail``
     - out
     - 1
     - clk
     - Memory test found a fault (valid with ``mbist_done``)
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test mode
   * - ``scan_en``
     - in
     - 1
     - clk, ring_clk
     - Scan shift enable
   * - ``scan_in``
     - in
     - 2 x NUM_SLICES + 2
     - clk, ring_clk
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 2 x NUM_SLICES + 2
     - clk, ring_clk
     - Scan chain outputs

Scan chains 2i and 2i+1 run through slice ``g_slice[i].u_slice``. Chain
2 x NUM_SLICES holds the top's ``clk`` registers and chain 2 x NUM_SLICES + 1
its ``ring_clk`` registers. The RTL ties every ``scan_out`` bit low; the
chains are stitched after placement, and ``scan_out`` is defined only in
shift mode.

Tile streams
------------

A tile is a run of beats with one ``s_axis_tdest`` that ends with
``s_axis_tlast``. The beats of tiles for different slices may be interleaved
in any order, and the beats of one slice's tiles arrive in order. The fabric
normally serves the slices round-robin, one beat per cycle.

.. list-table:: Ingress ``s_axis_tuser``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - mode
     - 0 sample tile, 1 splat tile
   * - 1
     - frame
     - Splat colour source: 0 frame 0, 1 frame 1 (ignored in sample tiles)
   * - 7:2
     - tag
     - Returned with the output tile

Every beat carries ``s_axis_tuser``. A slice takes mode, frame and tag from
the first beat of each tile and ignores them on later beats.

Window word
~~~~~~~~~~~

A window word (64 bits) holds the co-located pixels of both frames.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0, 19:10, 29:20
     - frame 0 red, green, blue
   * - 39:30, 49:40, 59:50
     - frame 1 red, green, blue
   * - 63:60
     - unused

Word ``k`` of a beat occupies ``tdata[64k+63:64k]``.

Sample tile (160 beats)
~~~~~~~~~~~~~~~~~~~~~~~~

The 32x32 source window holds the 16x16 output tile at offset (8, 8): output
pixel (ox, oy) sits on window pixel (ox + 8, oy + 8).

* Beats 0 to 127 carry the window in blocks of 4x2 pixels. Word ``k`` of
  window beat ``b`` is window pixel x = 4 (b mod 8) + (k mod 4),
  y = 2 (b div 8) + (k div 4).
* Beats 128 to 159 carry 256 flow records of 64 bits, one for each output
  pixel in raster order: record ``k`` of record beat ``r`` (r = 0 to 31) is
  output pixel n = 8r + k, at ox = n mod 16, oy = n div 16.

.. list-table:: Sample record (64 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 15:0
     - dx
     - signed, 6 fraction bits (pixels)
   * - 31:16
     - dy
     - signed, 6 fraction bits
   * - 40:32
     - m
     - occlusion mask, unsigned, 8 fraction bits; values above 256 count as 256
   * - 63:41
     - unused
     -

Splat tile (192 beats)
~~~~~~~~~~~~~~~~~~~~~~~

A splat tile carries the 1024 source pixels of the window with their flows, in
64 groups of three beats. Group g covers window row y = g div 2 and columns
x = 16 (g mod 2) to 16 (g mod 2) + 15.

* Beat 3g and beat 3g + 1 carry the window words of columns 16 (g mod 2) + k
  and 16 (g mod 2) + 8 + k in word k.
* Beat 3g + 2 carries the 16 records of the group, record j of 32 bits at
  ``tdata[32j+31:32j]`` for column 16 (g mod 2) + j.

.. list-table:: Splat record (32 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 11:0
     - dx
     - signed, 6 fraction bits (pixels)
   * - 23:12
     - dy
     - signed, 6 fraction bits
   * - 31:24
     - z
     - depth metric, unsigned; the splat weight scales by 2^(-z/16)

Arithmetic
----------

All arithmetic is on integers. ``>>`` is an arithmetic shift (floor), and
``a & 63`` keeps the low six bits.

Bilinear taps
~~~~~~~~~~~~~

A position p (x or y) in units of 1/64 pixel splits into p0 = p >> 6 and
f = p & 63. The four taps of a position (px, py) and their weights (sum 4096)
are:

.. list-table::
   :header-rows: 1

   * - Tap
     - Position
     - Weight b
   * - 0
     - (x0, y0)
     - (64 - fx) (64 - fy)
   * - 1
     - (x0 + 1, y0)
     - fx (64 - fy)
   * - 2
     - (x0, y0 + 1)
     - (64 - fx) fy
   * - 3
     - (x0 + 1, y0 + 1)
     - fx fy

The four taps always fall on four different parities of (x, y).

Sampling
~~~~~~~~

Output pixel (ox, oy) samples at px = 64 (ox + 8) + dx and py = 64 (oy + 8) + dy
in the window. If a tap with non-zero weight lies outside the window
(x or y outside 0 to 31), the pixel is a hole. Otherwise, for each frame f and
channel c,

  v(f, c) = (sum over taps of b x pixel(f, c) + 2048) >> 12

and with m' = min(m, 256) the blended value is

  s(c) = (m' x v(0, c) + (256 - m') x v(1, c) + 128) >> 8.

A sampled pixel enters its accumulation entry with channel sums s(c) and
weight sum 1. A hole enters with channel sums 0 and weight sum 0.

Splatting
~~~~~~~~~

Source pixel (sx, sy) of the window lands at tx = 64 (sx - 8) + dx and
ty = 64 (sy - 8) + dy in tile coordinates. Its depth weight uses
z' = min(max(z + depth_bias, 0), 255), with ``depth_bias`` signed, and

  e = EXP[z' & 15] >> (z' >> 4)

with the table

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - EXP[k]
     - 1023
     - 980
     - 938
     - 898
     - 860
     - 824
     - 789
     - 755
     - 723
     - 693
     - 663
     - 635
     - 608
     - 582
     - 558
     - 534

(EXP[k] is 1023 x 2^(-k/16), rounded.) Each tap t of (tx, ty) gets the weight
w = (e x b + 256) >> 9, at most 8184. A tap is kept when it lies in the tile
(x and y within 0 to 15) and w >= ``min_weight``; other taps are dropped from
both sums. A kept tap adds

  (w x pixel(c) + 2048) >> 12

to channel sum c (at most 2044) and w to the weight sum of its output pixel.
The colour is frame 0 or frame 1 of the source word as the tile's frame bit
selects. At most 1024 taps reach one output pixel in a tile, so neither sum can
saturate in a well-formed tile; the sums still saturate at 2^21 - 1 and
2^23 - 1.

Normalization
~~~~~~~~~~~~~

Each output pixel has channel sums C(c) and a weight sum W.

* W = 0: the pixel is a hole, with red, green and blue 0.
* Sample tile, W > 0: the value is C(c).
* Splat tile, W > 0: the value is min(1023, floor((4096 C(c) + floor(W / 2)) / W)).

The division is exact: the result equals that formula for every C and W.

Output tile
-----------

Each tile yields one output tile of 32 beats, beat j holding output pixels
8j to 8j + 7 in raster order (row j div 2, columns 8 (j mod 2) to
8 (j mod 2) + 7), with ``m_axis_tlast`` on beat 31. Pixel k occupies
``tdata[32k+31:32k]``.

.. list-table:: Output pixel (32 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0, 19:10, 29:20
     - red, green, blue
   * - 30
     - hole
   * - 31
     - 0

.. list-table:: Egress ``m_axis_tuser``
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - tag of the input tile
   * - 6
     - bad: the input tile was malformed and every pixel is a hole
   * - 7
     - mode of the input tile

``m_axis_tdest`` names the slice. The output tiles of one slice leave in the
order of its input tiles. Tiles of different slices interleave by beat in an
order that is not specified, and the bench accepts any.

Malformed input
---------------

A slice counts the beats of each tile against 160 (sample) or 192 (splat), by
the mode of its first beat.

* ``s_axis_tlast`` before the count is reached (early): the tile ends there.
* The count is reached without ``s_axis_tlast`` (late): the tile ends there,
  and the slice discards every further beat up to and including the next beat
  with ``s_axis_tlast``.

Either way the output tile has the tag and mode of the first beat, bad set and
every pixel a hole, and its drain clears whatever the tile had accumulated.
The next beat after the discarded ones starts a new tile. A beat whose
``s_axis_tdest`` names a slice that is not built (``tdest`` >= NUM_SLICES) is
accepted and dropped. The ring status counts both events (``BAD_TILES``,
``DROPPED_BEATS``).

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk``. The engine's node copies
``ring_in`` and ``ring_in_valid`` to ``ring_out`` and ``ring_out_valid``
through one register stage, replacing bytes of frames that are addressed to
it. A frame is four bytes on consecutive cycles with valid high. A cycle
with valid low between bytes abandons the frame: it writes and commits
nothing, and its remaining bytes pass unchanged (byte 2 of a read has already
been replaced). Frames may follow one another with no idle cycle. After a ring
reset the node decodes frames from the first valid byte that follows a cycle
with ``ring_in_valid`` low; bytes before it pass unchanged.

.. list-table:: Ring frame
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Node address; the engine answers to 0x20
   * - 1
     - Bit 7: 1 write, 0 read. Bits 6:0: register address
   * - 2
     - Write data. In a read, the node replaces it with the register's value,
       or 0x00 for an unknown address
   * - 3
     - Status, sent as 0. The addressed node sets bit 0 (done) and, for an
       unknown address or a write to a read-only register, bit 1 (error)

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ID
     - RO
     - 0x47
     - Identifies the engine
   * - 0x01
     - SLICES
     - RO
     - NUM_SLICES
     - Slices built
   * - 0x04
     - MIN_WEIGHT_LO
     - RW
     - 0x40
     - ``min_weight`` bits 7:0
   * - 0x05
     - MIN_WEIGHT_HI
     - RW
     - 0x00
     - ``min_weight`` bits 12:8 in bits 4:0; bits 7:5 read 0
   * - 0x06
     - DEPTH_BIAS
     - RW
     - 0x00
     - ``depth_bias``, signed
   * - 0x07
     - CONFIG_COMMIT
     - RW
     - 0x00
     - Write: any value sends the staged configuration to the core. Read:
       bit 0 is 1 while a transfer is pending or in progress; bits 7:1 read 0
   * - 0x08
     - BAD_TILES
     - RO
     - 0x00
     - Malformed tiles, saturating at 255
   * - 0x09
     - DROPPED_BEATS
     - RO
     - 0x00
     - Beats for absent slices, saturating at 255
   * - 0x0A
     - MBIST_STATUS
     - RO
     - 0x00
     - Bit 0 done, bit 1 fail; 0x01 after a passing test, 0x03 after a
       failing one, 0x00 after a core reset with ``mbist_en`` low
   * - 0x10 to 0x1B
     - MBIST_MAP0 to 11
     - RO
     - 0x00
     - Fail map: bit 12i + m of the map, for slice i and macro m, is bit
       (12i + m) mod 8 of register 0x10 + (12i + m) div 8

Macro m of a slice is SB0 to SB3 for m = 0 to 3, AB0 to AB3 for 4 to 7 and
NB0 to NB3 for 8 to 11. The status registers are copies of core registers
that are refreshed continuously through a handshake. They follow the core
within 16 ``ring_clk`` cycles, and within 40 after a reset of either domain
ends; a reset of one domain never leaves them torn between an old and a new
copy.

Configuration
~~~~~~~~~~~~~

Writes to 0x04 to 0x06 change the staged configuration and read back at once.
A write to CONFIG_COMMIT copies the staged configuration to the committed one
and sends the committed configuration to the core by a four-phase handshake.
The core captures it in its holding register and acknowledges at once,
whatever traffic is in flight. A tile takes the configuration that the core
holds when its first beat leaves the ingress skid buffer for its slice, which
can be later than its acceptance at ``s_axis`` while the slice has no free
buffer entry, and uses it from start to end. Every tile whose first beat is
accepted after CONFIG_COMMIT bit 0 has read 0 uses the new configuration.
Commits written during a transfer are sent after it as one transfer of the
last committed value.

Resets
------

Both resets are asynchronous inputs that act synchronously after a two-stage
synchroniser.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Effect
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - The core and every slice return to their reset state; tiles and
       pixels in flight are lost; the accumulation banks are cleared (64
       cycles after release); the holding register returns to the defaults.
       The core then requests the committed configuration from the ring and
       holds ``s_axis_tready`` low until it has arrived, every slice has left
       reset and every credit counter is loaded.
   * - ``ring_rst_n`` alone
     - 8 ``ring_clk`` cycles
     - The ring node returns to its reset state, staged and committed
       configurations to the defaults, and the status copies to 0. An
       abandoned frame passes with its remaining bytes unchanged. The ring
       then sends the defaults to the core, which the slices adopt at their
       next tiles. Traffic continues.
   * - both
     - both of the above
     - Each domain as above, whichever ends first; the core waits for the
       defaults that the ring sends after its own reset.

``s_axis_tready`` falls at the first ``clk`` edge after the synchroniser's
second stage samples ``rst_n`` low, and the core logic enters reset one edge
later, so no beat is accepted by logic in reset. The first stage of each
synchroniser feeds only the second. ``ring_out_valid`` is low while the ring
node is in reset. The memory test outputs are low in reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Splats of one tile to one output pixel, at any distance in cycles,
       with or without idle cycles between
     - Every kept tap is added exactly once; the result equals the
       arithmetic above
   * - A tile's drain against the next tile of the same slice
     - The next tile's accumulation starts after the drain has read and
       cleared every entry; its window or FIFO beats are accepted meanwhile
   * - The two slice rows at the egress
     - Beats of the two rows interleave; each output tile keeps its beats in
       order, and a slice's tiles keep their order
   * - A configuration commit against tiles in flight
     - Each tile keeps the configuration that it took (Configuration); a tile
       whose first beat is accepted after CONFIG_COMMIT bit 0 has read 0 uses
       the new one
   * - Memory test against traffic
     - ``mbist_en`` is set only with the engine idle and before ``rst_n`` is
       released; while it is high ``s_axis_tready`` stays low and the
       accumulation and source banks are overwritten. A core reset with
       ``mbist_en`` low is needed before traffic resumes
   * - A beat for an absent slice among good beats
     - Dropped without affecting the other tiles

Memory test
-----------

With ``mbist_en`` high when ``rst_n`` is released, the core runs March C-
over all macros of all slices in parallel: w0 up; r0 w1 up; r1 w0 up; r0 w1
down; r1 w0 down; r0 up, over addresses 0 to 255, one operation per cycle.
A macro takes part only at addresses below its depth (256, 64 or 32), and a
word is written or compared whole. ``mbist_done`` rises within 3,000 cycles
of the release and stays high; ``mbist_fail`` is then the OR of the fail
map.

Slice ports
-----------

Every slice output is driven by a register, and every slice input goes to a
register or a static control.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the top, active low
   * - ``in_valid``
     - in
     - 1
     - A beat for this slice
   * - ``in_data``
     - in
     - 512
     - Beat data
   * - ``in_user``
     - in
     - 8
     - ``s_axis_tuser`` of the beat
   * - ``in_last``
     - in
     - 1
     - ``s_axis_tlast`` of the beat
   * - ``in_credit``
     - out
     - 1
     - One beat buffer entry freed
   * - ``dr_req``
     - out
     - 1
     - A finished tile waits to drain
   * - ``dr_grant``
     - in
     - 1
     - The top's grant of its row's drain bus
   * - ``dr_credit``
     - in
     - 1
     - One drain beat allowed
   * - ``dr_valid``
     - out
     - 1
     - Drain beat valid
   * - ``dr_data``
     - out
     - 172
     - Two pixels' sums
   * - ``dr_user``
     - out
     - 8
     - Tag, bad and mode of the tile, as ``m_axis_tuser``
   * - ``dr_last``
     - out
     - 1
     - Last beat of a tile
   * - ``cfg_min_weight``
     - in
     - 13
     - Holding register
   * - ``cfg_depth_bias``
     - in
     - 8
     - Holding register
   * - ``stat_bad``
     - out
     - 1
     - One-cycle pulse for each malformed tile
   * - ``bist_mode``
     - in
     - 1
     - Static memory test mode
   * - ``bist_op``
     - in
     - 2
     - 0 idle, 1 write, 2 read and compare
   * - ``bist_addr``
     - in
     - 8
     - Memory test address
   * - ``bist_data``
     - in
     - 1
     - Value written to or expected in every bit
   * - ``bist_fail``
     - out
     - 12
     - Sticky fail bit for each macro
   * - ``test_mode``
     - in
     - 1
     - Scan test mode; holds every macro disabled, so that shift and capture
       neither write nor read them
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 2
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - Scan chain outputs

Ingress port
~~~~~~~~~~~~

The top sends a beat (``in_valid`` high for one cycle) only against a credit.
Its counter for each slice is 0 after reset. After its own reset the slice
returns its four credits as four ``in_credit`` pulses, then one pulse for
every beat it takes out of its beat buffer.

Drain port
~~~~~~~~~~

``dr_req`` is high from the cycle a tile is ready to drain until the cycle in
which its last beat is driven, and stays high only if a further tile is
ready. The top raises ``dr_grant`` for one slice of a row at a time and sends
that slice exactly 128 ``dr_credit`` pulses. A slice drains one tile per rise
of ``dr_grant``: 128 beats, each against a credit, pixels 2i and 2i + 1 of the
tile in beat i, ``dr_last`` on beat 127. The top lowers ``dr_grant`` after
the last beat has arrived. ``dr_valid``, ``dr_data``, ``dr_user`` and
``dr_last`` are 0 whenever no beat is driven, so the top may merge a row's
buses with OR.

.. list-table:: Drain pixel (86 bits, pixel p at ``dr_data[86p+85:86p]``)
   :header-rows: 1

   * - Bits
     - Field
   * - 20:0, 41:21, 62:42
     - red, green, blue channel sums
   * - 85:63
     - weight sum

A bad tile drains as 256 pixels with all sums 0.

Memory test port
~~~~~~~~~~~~~~~~

With ``bist_mode`` high the collar takes the macros' inputs from
``bist_op``, ``bist_addr`` and ``bist_data`` and ignores the functional
requests. A write sets every bit of the word at ``bist_addr`` to
``bist_data``; a read compares every bit with ``bist_data`` and sets the
macro's ``bist_fail`` bit on a mismatch. Only macros deeper than
``bist_addr`` take part. A fail bit changes at most four cycles after its
read reaches the port, and only reset clears it.
