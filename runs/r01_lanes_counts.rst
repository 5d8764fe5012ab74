Tile size against LANES
=======================

We synthesized ``tsm_tile`` for every accepted ``LANES`` with
``scripts/count_cells.sh`` (Yosys, flat, ASAP7 RVT SS, a delay-oriented ABC
script, no scan and no buffering). The counts of 6 and 7 were rerun at commit
d0437ee, and the others come from the same script on the same RTL before that
commit.

=====  ====  ============  =======  ======  ===========  =========
LANES  II    Latency (cy)  Cells    Flops   Clock gates  Area um2
=====  ====  ============  =======  ======  ===========  =========
6      24    123           27,519   6,044   52           4,613
7      21    120           30,290   6,857   49           5,117
8      18    120           33,008   7,808   46           5,686
9      16    124           35,812   8,712   41           6,235
10     15    120           38,099   8,951   38           6,548
=====  ====  ============  =======  ======  ===========  =========

``LANES`` = 6 comes nearest to the plan's 24,000 cells a tile, and it is still
3,500 cells (15%) over. We neither pad nor cut the function to close that gap.
Two things make the tile larger than the plan assumed:

* The operand store holds 177 words of 20 bits at ``LANES`` = 6. The side-A
  parameters and transported covariances (20 values) are produced around cycle
  8 and last read by the combined-parameter chains around cycle 115, so they
  occupy about ``20 * 107 / II`` registers. The plan's 4,800 flops did not
  allow for this.
* A lane is about 2,200 cells, because no 20 by 20 multiply fits one cycle at
  SS and the lane keeps its Booth tree, a prefix adder and the rounding and
  saturation in three stages.

The pair latency is 123 cycles, against the plan's estimate of 40 to 70,
because the five pivots each wait for an eight-cycle reciprocal and the
combined parameters need the back substitution after the last pivot. The
interval, which sets the throughput, is 24 cycles.

The top's own logic counted 25,164 cells and 5,812 flops with
``scripts/count_cells_top.tcl`` at commit 195cf6e, against the plan's 18,000.
