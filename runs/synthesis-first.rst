First synthesis and the slice count
===================================

The first synthesis of each level sets NUM_SLICES and the slice outline.
Both runs use the flow's own synthesis (flow/common.mk: slang front end,
WC corner, empty adder map, ``-noabc`` with the flow's speed script, LVT, RVT
and SLVT cells).

Slice
-----

The first slice RTL (a working tree of 04:43, before commit 328c4de) gave,
from ``synth_stat.txt``::

    48362 1.01E+04 cells
     5527 1.61E+03   DFFHQNx1_ASAP7_75t_L
        4 2.75E+03   fakeram_256x64
        4  917.296   fakeregfile_64x64
        4  329.652   fakeregfile_32x46
    Chip area for module '\gse_slice': 10063.076820

That is 6,063 um2 of standard cells against the plan's 3,750 um2 and about
48,000 cells against its 26,000 (estimate). The flip-flops alone are 1,612
um2; the beat buffer (four entries of 521 bits) and the pipelines of four
taps, three channels and two frames hold most of them. The pipelined RTL of
commit f5491ed synthesises to 48,857 cells (1.05e4 um2 with the macros).
No function was cut or padded to move the count.

Top
---

With the slices as black boxes the top synthesised to 27,149 cells with one
shared normalizer and 46,339 with one per row (trial runs on the working
tree of 06:10). The sustained splat run needs one per row (see the record
of the splat rate), so the top stands at about 46,000 cells; after the
normalizer was narrowed (commit c4a08d3) it is 45,607 cells, 9,427 of them
flip-flops. The specification's size check allows 1.5 times the top's
32,000, that is 48,000.

Slice count
-----------

.. list-table::
   :header-rows: 1

   * - NUM_SLICES
     - Slices x 48,857 + top 45,607
     - Against 224,000
   * - 6
     - 338,749
     - +114,749
   * - 7
     - 387,606
     - +163,606
   * - 8
     - 436,463
     - +212,463

Six slices come nearest the planned total, so NUM_SLICES is 6: 72 memory
macros instead of 96. The slice remains far from its planned 26,000 cells;
the plan's slice area, the outline and the IR sizing follow from the measured
figure instead. At six slices both rate goals are 1200 pixels per 1000
cycles.
