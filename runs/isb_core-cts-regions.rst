isb_core-cts-regions: core_clk's registers on one tree per region
=================================================================

The worst setup paths of isb_core-eco-4 were launched late, not slow. On the
routed database before that ECO, with sign-off's slow parasitics,
``u_host_rd.grant_head[0]`` (east column) was clocked at 4.30 ns and
``u_host_rd.ring_base[4]`` (west column) at 2.32 ns, and core_clk's 4,198
registers on its one register tree spread from 2.40 to 4.80 ns. The late
leaves stood in the east column at mid-height and in the south channel. The
clock path of ``grant_head`` ran down the tree's west half in the north
channel (``clkbuf_1_0_*`` to ``clkbuf_7_31_0`` at 504, 2083) and then through
eight repeaters along the north channel back to the east column
(``wire23072`` to ``wire23162``, 1.9 ns). The tree builder placed the branch
points of one tree over the whole core at positions over the banks, and moved
them into the channels, so a branch could end on the far side of the array.
The cts stage's own report gave the same spread before any repair::

    2.27         network latency u_regs.cfg_size[25]$_DFFE_PN0P_/CLK
            4.82 network latency u_htx_fifo.u_fifo.entry[10][1]$_DFFE_PP_/CLK
    2.56 skew

Fix (clock_regions.tcl, 53e9726): before the tree, each of the four regions
that the banks separate (west and east logic columns, north and south
channels, split at the array's outline and its middle) gets an sg13g2_buf_8
that drives its registers, marked as netlist so that the tree builder builds
one tree behind each and balances them from core_clk, as for the clock gates.

Runs, in scratch copies of the work tree (4 threads), from the placement of
the fifth pass (``old``) or from the placement with the chain ends moved to
ungated registers (``new``, as 53e9726). Figures are the tree stage's own
lines, and core_clk's worst endpoint in global route's report with its
parasitics:

==========  =========  ======================  ========================  ======================
variant     placement  after the tree, slow    after repair, slow        global route, core_clk
==========  =========  ======================  ========================  ======================
one tree    old        -5.588 ns               -1.720 ns, TNS -59.11     -0.89 ns (grt-5)
regions     old        -3.956 ns               -1.720 ns, TNS -34.34     -0.71 ns
regions,    old        (same)                  -1.720 ns, TNS -49.36     -1.82 ns
off banks
regions,    new        -5.598 ns               -1.547 ns, TNS -39.40     -2.52 ns
off banks
regions     new        (same)                  -1.547 ns, TNS -40.60     -0.69 ns
==========  =========  ======================  ========================  ======================

(The tree stage's worst slow figure is the htx_clk group's forwarded outputs,
set aside in repair; core_clk's own is in the last column.) Global route had
no overflow in every variant. With placement estimates, core_clk's registers
spread 2.39 to 2.97 ns with regions against 2.4 to 4.8 ns before, and by
global-route estimate 2.19 to 2.68 ns.

"Off banks" moves the repair buffers that the tree stage puts over a bank
sideways to the nearest logic column (off_banks.tcl, as in the ECO study
isb_core-eco-5-study). At the tree stage it made global route worse on both
placements: the S port's paths live in the two channels, and their buffers
moved to the east column's edge turned each hop out to the column and back
(``wire23371`` at 2319, 877 and ``wire23365`` at 2319, 1531 on the worst path
of the ``new`` run). It is used in the ECO only.

What global route does not show: routed, in the sixth pass
(isb_core-eco-6), the south channel's tree is late again. core_clk's top
tree reaches the south region's buffer from the north channel through
repeaters that legalization put at the east column's edge (``wire23106`` at
2319, 1780 down to ``wire23136`` at 2319, 1217, then back west along the
south channel), and the balancer had put a delay buffer (``delaybuf_77``) on
that branch from the estimate. With sign-off's slow parasitics of the routed
block, before the ECO::

    region   registers   latency
    west     1444        2.899 to 3.083 ns
    east     2262        2.961 to 3.375 ns
    north     255        3.080 to 3.259 ns
    south     254        3.852 to 4.186 ns
    gated    1732        2.859 to 4.294 ns

The worst path before the ECO (-1.551 ns) is launched in the south channel
(``u_buffer.g_channel[1].w_valid``, clock at 4.008 ns) and captured in the
east column (2.932 ns). The next step is a top tree for core_clk whose route
to the south channel is fixed before the tree is built (through the central
gap, as the htx spine is built), so that the balancer's estimate holds.
Not run.
