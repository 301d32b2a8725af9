Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. Every
finding below was fixed in the plan or in this specification. The last column
names the bench run (``+test=NAME``) or flow run that covers it; the state of
each run is in the README and runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A splat FIFO whose beat writes took all four source banks for two
       cycles blocked splat reads for 384 cycles a tile, giving 0.98 px/cycle
       at 6 slices against 1.2. A pixel word and its record word could share a
       bank.
     - FIFO striping so that a cycle's reads use at most two banks, the record
       word read once per two pixels, a two-beat write buffer that writes
       into free banks. A read stall fails the bench (assertion in the
       sequencer).
     - ``sustained`` (8 slices), ``splat_six`` (6 active slices); the rate
       goals
   * - R2
     - high
     - With forwarding at distance 1 only and the write committing a cycle
       after the add, a read captured on the write's edge returned the old
       word, so splats two cycles apart on one entry lost a contribution.
     - The write's commit edge is stated; forwarding covers every uncommitted
       write, the same edge included.
     - ``same_entry`` (distances 1 to 4, with bubbles); every splat run
       against the model
   * - R3
     - medium
     - A drain that cleared on read with no credit loop had about 34 pixels in
       flight against a two-entry skid when egress ready fell.
     - The drain port is credit-based from an input buffer at each
       normalizer.
     - ``backpressure`` (long and random, sample and splat)
   * - R4
     - medium
     - The splat record had no mask operand for the blend.
     - The splat colour is the frame named by the tile's ``tuser``; the blend
       is sample-only.
     - ``frame_select``
   * - R5
     - high
     - An asynchronous reset conflicted with scan flops without one; a
       registered ready accepted a beat into logic in reset; short resets
       left credit counters above the buffer depth.
     - Synchronous resets after a synchroniser; ready low before the core
       enters reset and until slices and credits are ready; minimum lengths 16
       ``clk`` and 8 ``ring_clk`` cycles.
     - ``resets`` (each alone and both, at minimum length, mid-traffic, a
       transfer in the first cycle after release)
   * - R6
     - high
     - A malformed tile left up to 1024 splats in the accumulation banks,
       added to the next tile.
     - Beat count checked; a malformed tile yields one all-hole bad tile whose
       drain clears the banks; beats up to ``tlast`` discarded.
     - ``malformed`` (early and late ``tlast`` in both modes, each followed by
       a good tile)
   * - R7
     - high
     - A toggle handshake left the core on defaults while the ring read back
       programmed values after one domain's reset, depending on the number of
       earlier writes.
     - Four-phase handshake idle in both reset states; core reset reloads the
       configuration before the first tile; ring reset sends the defaults.
     - ``config`` (each reset alone after odd and even numbers of writes,
       read back and applied)
   * - R8
     - medium
     - A 256-address March sweep aliased on the 64- and 32-word register
       files; nothing ran the memory test on the final netlists.
     - A macro takes part only below its depth; the memory test runs on the
       final netlists of both levels together.
     - ``mbist``, ``mbist_fault``; the gate-level memory test on the final
       netlists of both levels, the release build of f624828, 2,526
       cycles, and failing with planted faults (``make check-gate-bist``, part of ``make
       check-sims``; runs/release.rst)
   * - R9
     - medium
     - Mode clock gates closed in reset left gated valid bits unreset, giving
       phantom splats from an all-ones start.
     - Every clock gate is open while its domain is in reset.
     - Gate-level runs from all-ones and random starts (sign-off gatesim);
       four-state reset simulation of the same final netlists, no control
       output unknown (``make check-reset-x``)
   * - R10
     - medium
     - The top came to about 25,000 cells against 16,000.
     - Reciprocal normalizers with exact correction, skid entry as input
       register, one spine stage per pair of columns, merged row drains.
     - First synthesis cell count per level (runs/)
   * - R11
     - medium
     - Slice cells were underestimated, so the planned outline started at 61%
       and not 54%.
     - Outline taken from the first synthesis at 54%.
     - Floorplan utilisation check at the first synthesis (runs/)
   * - R12
     - medium
     - The top's grid, sized on the die average, dropped 2.2% against 1.8%
       over the denser slices.
     - Grid sized for the slice density: four 2 um M8 straps per net per bump
       row, 16 um of M9 per net per bump column.
     - Sign-off IR of the slice of 0c91d8e, 0.511% against its 0.6% share
       (runs/closure-slice.rst). The top of 4dd0728 fed at its bumps dropped
       3.748% against 1.8%. The breakdown by layer (runs/ir-breakdown.rst)
       led to 2 um M8 and M9 straps at the deck's limits, M7 at 2.7 um and
       the slice's M6 pins at 1.35 um. Sign-off of the top of the release
       build of f624828, fed at the bumps: 1.520% (VDD) and 1.446% (VSS);
       summed with the slice of the same build at 1.25 times the workload,
       2.539% and 2.364% against 3.0% (``make
       check-ir-levels``). The build of 05b53a4: 1.519% and 1.445%, summed
       2.538% and 2.363% (runs/ir-levels.rst, maps in runs/ir/)
   * - R13
     - medium
     - One drain bus per slice needed about 1,760 wires at the spine's worst
       cut against about 1,510 tracks.
     - Row drains merged along the spine; spine about 70 um tall.
     - Global-route congestion map of the top (runs/gse_congestion.png,
       runs/top-route.rst): the flow's global route of the top on the routed
       slice's views ended with no overflow, 16.4% of the resources used

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - Channel and weight sums had no common scale. Read literally, nine white
       pixels of weight 256 overflowed the 21-bit channel sum and came out
       910; read as w x c / 4096, a lone weak pixel added nothing to the
       channel and came out black without a hole flag.
     - Tap weights at most 8184, channel terms (w x c + 2048) >> 12, a
       configurable minimum weight below which a tap is dropped from both
       sums; 1,024 splats cannot saturate either sum.
     - ``same_entry`` (white pixels on one entry, a lone weak splat above and
       below the minimum, comparison with a floating-point splat)
   * - S2
     - high
     - Configuration applied between tiles had no common boundary while the
       slices interleave, so waiting for one stalled forever and making one
       deadlocked the ingress.
     - The core captures a commit at once in a holding register, and each
       tile takes the configuration held when its first beat goes to its
       slice (the interface document, Configuration); ingress never stalls
       for it.
     - ``config`` (commit with every slice busy)
   * - S3
     - medium
     - The ready budget of 282 ps at the west edge left out the clock tree's
       latency, which only shows once both levels have trees.
     - Ready and the skid registers are clocked from an early tap of the tree
       near the ingress, with a stated maximum latency; the port budgets count
       from the mean clock arrival.
     - Sign-off of the top of the release build of f624828: setup and hold
       met on every port path in every mode, the ``s_axis_tready`` output
       +41.8 ps at SS with the built tree and its latency, the ``s_axis``
       inputs' setup +1.8 ps at SS and hold +0.6 ps at FF
       (runs/release.rst). Sign-off of the top of the build of 05b53a4:
       every port path met again in every mode, the worst output setup
       +12.1 ps at SS (``m_axis_tdata[248]``), ``s_axis_tready`` +148.5 ps
       at FF, the ``s_axis`` inputs' hold +2.2 ps at FF; flat timing across
       both levels passed in every mode and corner (runs/flat-timing.rst)
   * - S4
     - medium
     - A sample position outside the 32x32 window had no defined result, and
       the tile's offset in the window was not stated.
     - Offset (8, 8); a tap of non-zero weight outside the window makes the
       pixel a hole (weight 0).
     - ``sample_sustained`` (random flows that leave the window)
   * - S5
     - high
     - The ready register was driven from the metastable first stage of the
       reset synchroniser.
     - The first stage feeds only the second; the second clears ready and
       feeds a third stage that resets the core.
     - ``resets``; sign-off crossings on the final netlists, passed at both
       levels (the release build of f624828)

Review of the top's clock tree
------------------------------

The clock plan of the top (the specification, Clock tree of the top) was
reviewed before it was built into a release, by a reader who had only the
requirements and the plan. Rows whose last column says open are not yet
covered by a run.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - The plan's estimate of 30 ps at SS for a slice output into the spine
       left out the early derate of 0.88 on the views' arcs, which holds the
       slice's own tree: 0.12 x 272 ps alone is 33 ps at SS. With the spine
       registers later than the slices' at SS, the two directions across
       the edge need different delays.
     - The plan counts the view derate (48 ps at SS, 31 ps at FF). The
       column delay keeps the spine registers as far behind the slices' at
       SS as ahead at FF. Moving them earlier at both corners, which the
       review proposes, needs the setup slack of the slice outputs and is
       not yet tried.
     - Tree-step trial C: slice outputs 354 repair buffers against 903, no
       slice input within 60 ps of failing (runs/top-clock-trunk.rst); the
       earlier spine registers: open
   * - C2
     - high
     - Scan hops from a slice's ``scan_out`` into a spine register's ``SI``
       are short wires that need the full hold requirement in shift mode,
       and a flow that holds scan enable at 0 never repairs them.
     - The flow's constraints leave scan enable free, so the tree step's
       repair sees the ``SI`` checks, and the hold ECO reads the shift mode
       as well as func and mbist.
     - Tree-step trials (repair on the flow constraints); the shift mode of
       the timing-only sign-off of the 9a4148b top before its ECO, which
       times ``scan_en`` too, missed only the ``s_axis`` holds that func
       misses (runs/release.rst). The build of 12c9e44: its ECO found the
       same 5 hold endpoints in func, shift and mbist, and its full
       sign-off met hold in shift at every corner (+2.1 ps at FF;
       runs/release.rst)
   * - C3
     - medium
     - Clock gates over many port registers sit a gate and its tree ahead
       of the registers' mean arrival, which the port skew limit of 44.4 ps
       might count, and their enables can come from ports.
     - The gated groups are balanced against the ungated ones at both
       corners, so the port registers stay at the mean arrival. The gates
       themselves are not port registers. Each gate moves to the centre of
       its registers and joins the tap there (2e1d445), since a gate left
       far from its registers holds its whole tap late.
     - Timing-only sign-off of trunk trial E before its ECO: port skew
       20.7 ps at SS, 17.8 ps at FF (runs/top-clock-trunk.rst). The build of
       9a4148b, with the ingress gates 200 um from their registers: port
       skew 101.5 ps at SS before its ECO (runs/release.rst). The gate move
       on its placement: spine registers 530.8 to 650.6 ps at SS against
       570.6 to 767.6 at global route, and port skew 29.7 ps at SS, 22.1 ps
       at FF in a timing-only sign-off of its routed top before any ECO
       (runs/top-clock-trunk.rst). The full sign-off of the build of
       12c9e44: port skew 28.8 ps at SS, 22.6 ps at TT and 19.1 ps at FF
       (runs/release.rst)
   * - C4
     - medium
     - Two spine registers on either side of a cut between taps part on the
       trunk, about 330 ps each behind the node, and need about 51 ps of
       hold at SS.
     - Cuts lie half way between columns. The paths across them are counted
       in the classes of the hold record.
     - Tree-step trial C: drain spine 31 and normalizers 336 repair buffers
       against 263 and 1,627 (runs/top-clock-trunk.rst)
   * - C5
     - medium
     - The middle column's two taps were not assigned, so one of its slices
       parts from its column's registers at the centre.
     - The west tap drives slice 1 and the spine west of the column, the
       east tap slice 4 and the spine east of it, as the plan now states.
     - Tree-step trial C: slice pins within 8.5 ps at SS and 3.1 ps at FF
   * - C6
     - medium
     - The clock port's BUFx4 drives about 125 um of wire across the lower
       slice to the root buffer, whose input edge is slow, and the pin
       drivers give the slices a faster edge than the views' 30 ps.
     - No cell can stand under the lower slice, whose edge is the core's.
       The root's input is no register or slice clock pin, and flat timing
       measures the edge at the slice pins against the views.
     - Timing-only sign-off of trunk trial E: no register clock pin over
       60 ps (runs/top-clock-trunk.rst). The build of 12c9e44: clock-pin
       slew 28.3 ps in its full sign-off, and ``make check-flat-timing``
       passes in all six sessions (runs/release.rst). Tree-step trial C
       reads 205 ps at the root input on placement parasitics
   * - C7
     - medium
     - Trees of different depth scale differently from SS to FF, so a
       balance at one corner leaves taps apart at the other, and "nearer at
       both corners" had no measure.
     - Each delay buffer is kept only while it lowers the sum of the
       group's distances to its target at SS and FF.
     - Tree-step trials A and C: 54 ps between columns at FF with an SS
       balance, 3.1 ps with both corners (runs/top-clock-trunk.rst). The
       build of 12c9e44 meets port skew at every corner (28.8 ps at SS,
       19.1 ps at FF; runs/release.rst); the columns' distance at each
       corner was not read from a routed top: open
   * - C8
     - medium
     - The plan did not say what the hold repair margin covers.
     - The margin covers the parasitic estimate only, measured on a routed
       top as 9.1 ps at the 99th percentile, and stays at 10 ps.
     - Hold record of the 16214de build (runs/top-clock-trunk.rst)
   * - C9
     - medium
     - The ring clock was not planned.
     - ``ring_clk`` keeps the tree builder's tree from its own port, and
       its registers form a scan chain of their own, so no chain changes
       clock.
     - The build of 12c9e44: sign-off's crossings check passes in every
       mode, and the scan trace finds chain 13 with the top's 194
       ``ring_clk`` registers and no chain that changes clock
       (runs/release.rst)
   * - C10
     - low
     - The plan gave no limits that a run could fail on.
     - The plan states limits for the slice pin spread, the groups, the
       column delay, port skew and clock-pin slew, and the tree step logs
       the first three.
     - Tree-step trial C log (FLW-1016 to FLW-1019)
