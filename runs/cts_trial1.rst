Clock tree trials
=================

These trials chose the structure of the ``clk`` tree and the repair after it.
Each one ran the clock tree step (4 threads) on a placed database, and
``flow/report_clocks.tcl`` measured it at the slow corner with parasitics
estimated from placement. Trials A to C used the placement of the full RTL
before scan insertion on the 2,520 um die (7,639 ``clk`` registers). Trial D
used a placement with scan flops and chains on the same die, and trial E the
placement on the 2,640 um die (7,598 ``clk`` registers once the dividers are
left out).

Trials A to D were measured with the kit's own standard-cell Liberty
(revision 0.1.4). The flow and sign-off read the flow platform's copy
(revision 0.1.3), which is about 3% faster, and the report now reads that one
too. Trial E and the repair figures below are measured with it.

Stock tree builder
------------------

Trial A ran the flow's ``clock_tree_synthesis`` with ``CTS_CLUSTER_SIZE = 8``
and ``CTS_BUF_DISTANCE = 100`` and nothing else. The builder put the 22 clock
gates and 3 clock muxes on a separate macro tree 5 buffers deep and the
registers on a tree 14 to 15 buffers deep, centred on the sinks' bounding box,
which lies on ``dre_afe``.

.. code-block:: text

   report_clocks: clock     registers    min_ns   mean_ns    max_ns   skew_ns
   report_clocks: mod_clk          42     4.733     4.746     4.763     0.030
   report_clocks: clk            7639     2.525     3.002     3.254     0.729
   report_clocks: bclk             13     4.951     4.961     4.976     0.025
   report_clocks: FAIL clk skew 0.729 ns over 0.600 ns

The divided clocks missed the insertion delay target by 1.3 ns, because their
dividers sat at the leaves of the ``clk`` tree. Six of the nine SRAM clock
pins came more than 0.5 ns early. This run is the report's failing case: it
exits with 1 and names each item that misses.

Trunk, taps and balancing
-------------------------

Trial B built our own trunk (``flow/cts.tcl``): ``sg13g2_buf_16`` from the
first free site east of ``hist1`` on the ``clk`` pad's row to the L's centroid,
then two branches of equal length to one tap for each arm. The diagonal from
the inner corner to the core's north-west corner splits the L into the arms,
and each tap sits at the centre of its arm's sinks, so neither tree below a
tap spreads over ``dre_afe``. The SRAM clock gates were held back.

Trial C added ``flow/post_cts.tcl``, which moves the clock pins of the
dividers, the gated branches and the SRAM clock gates to tree nets chosen by
their measured arrival, and adds ``sg13g2_buf_2`` delay buffers ahead of gates
whose registers are early. Trial D added the arm balance and the SRAM
placement as committed. Trial E gave each divider its own branch from the
root and lengthened the trunk hops from 300 to 400 um.

.. list-table::
   :header-rows: 1

   * - trial
     - ``clk`` mean / max (ns)
     - ``clk`` skew (ns)
     - ``mod_clk`` / ``bclk`` max (ns)
     - SRAM offsets (ns)
   * - A, stock
     - 3.002 / 3.254
     - 0.729
     - 4.763 / 4.976
     - 0.40 to 0.65
   * - B, trunk and taps
     - 2.992 / 3.314
     - 0.615
     - 4.712 / 4.839
     - not hung
   * - C, with balancing
     - 3.043 / 3.314
     - 0.56
     - 3.035 / 4.811
     - -0.39 to +0.40
   * - D, scan placement
     - 3.165 / 3.383
     - 0.427
     - 3.130 / 3.381
     - 0.28 to 0.37
   * - E, 2,640 um die
     - 3.004 / 3.256
     - 0.482
     - 2.916 / 3.405
     - 0.34 to 0.43

In trial C each SRAM gate went to the net nearest the target, then moved by its
measured gate delay, within 150 um. The SRAMs at the core's edges found only
late leaf nets there. Trial D measures the gate's own delay (0.17 to 0.34 ns)
on a first placement, moves the gate to a net at or before the target with a
reach of 650 um, and fills the remainder with delay buffers.

The largest spread left is inside the tree builder's own subtrees: in trial D
the ``u_lms`` weight branches reached from 2.96 to 3.38 ns, and the free
registers of the north arm from 3.03 to 3.32 ns.

Trial E on the 2,640 um die:

.. code-block:: text

   cts: trunk from (488.8, 1131.0) to the L's centroid (1137.5, 1503.4), 4 buffers
   cts: west arm tap at (855.8, 1239.8), 1319 sinks
   cts: north arm tap at (1310.4, 1778.5), 1743 sinks
   cts: mod_clk divider beside its mux at (1162.8, 1256.8), branch of 1 buffers
   cts: bclk divider beside its mux at (1563.6, 2062.0), branch of 3 buffers
   report_clocks: 1692 clock buffers, 651 per mm2 over the L, 349 per mm2 within 100 um of the keep-out, 0 on it

The ``bclk`` divider
--------------------

On the 2,640 um die the ``bclk`` registers first came out at 3.84 ns. The
tree builder had moved the ``bclk`` mux 580 um from its divider, toward the
TDM registers, so the divider's ``sg13g2_inv_1`` drove that wire (0.44 ns) and
the mux took 0.75 ns. We now fix the mux in place before the tree is built,
move the divider and its inverter beside it, and give the divider a branch of
its own from the root. That brought ``bclk`` to 3.63 ns, and trunk hops of
400 um to 3.43 ns (both with the kit's Liberty, 3.41 ns with the flow's). The tree builder still runs one long wire from the mux to
the TDM registers (0.46 ns in ``clkbuf_regs_0_``), so ``bclk`` has the least
margin of the three clocks.

Repair after the tree
---------------------

A run on the 2,520 um die with the flow SDC of the time, which left
``test_mode`` and ``scan_en`` free with input delays from the ideal clock,
shows what the repair can do wrong. The clock gating check at the AFE clock
gate read -82.7 ns, 9,489 endpoints missed hold, and repair inserted 975 hold
buffers. It put three ``sg13g2_dlygate4sd3_1`` (3.5 ns) on the reset tree and
eight (5.5 ns) between ``u_tdm/frame_head`` and ``u_tdm/tdm_data``, so that a
slow-corner session of its own (kit Liberty) read -1.78 ns of setup at
``tdm_data`` and -0.96 ns of recovery at the ``bclk`` divider. The flow SDC now sets false paths
from the test inputs, and the same step inserts about 120 hold buffers and
leaves setup met.

The flow times both corners in one session, where a divided clock takes the
slow corner's latency up to its divider at the fast corner too. The flow then
reports hold misses of 1.1 to 1.4 ns at ``u_tdm/tdm_data`` that sessions of one
corner each show as met, so we judge hold only in those sessions.

The chain heads fed from ``scan_in`` kept hold misses of -0.63 ns (slow) and
-0.46 ns (fast) after the tree, because repair adds no delay on a net that an
input pad drives. A buffer after each data input pad (7 of them) let repair fix
them. After the tree on the 2,640 um die, with parasitics estimated from
placement, in sessions of one corner each:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns)
   * - slow, without pad buffers
     - +0.30 / 0.00
     - -0.63 / -1.15
   * - fast, without pad buffers
     - +2.81 / 0.00
     - -0.46 / -0.89
   * - slow, with pad buffers
     - +0.03 / 0.00
     - +0.12 / 0.00
   * - fast, with pad buffers
     - +2.73 / 0.00
     - +0.06 / 0.00

Test-mode clock inputs
----------------------

The routed database of ``runs/route_trial1.rst`` missed shift-mode hold by up to
0.13 ns at chain steps from ``u_spi`` registers into ``clk`` registers: in test
mode the SPI clock mux passes ``clk`` from its second input, which the tree
builder had hung on an early macro net, and the SPI registers came out 0.41 ns
before the ``clk`` mean. The flow cannot see this, because its SDC holds the
muxes in functional mode and times ``u_spi`` on ``spi_sclk``. The clock step now
switches each mux to its test input for a measurement and puts delay buffers
ahead of an early input (3 on the SPI mux). The divided clocks' registers come
out late in test mode (0.80 and 0.97 ns), which their falling-edge flops
tolerate, so they are only reported. In a fast-corner ``shift`` session after
the tree (before: the step as routed, whose hold repair cannot see these paths;
after: the step with the test-input buffers, before its hold repair):

.. list-table::
   :header-rows: 1

   * - endpoint
     - hold slack before (ns)
     - hold slack after (ns)
   * - ``u_spi/wr_data[1]`` ``SCD``
     - -0.10
     - +0.01
