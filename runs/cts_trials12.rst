Clock tree trials of release 1.2
================================

Release 1.2 adds clock gates to the RTL and sizes the clock buffers to their
loads. Each trial below ran the clock tree stage alone (``flow/cts.tcl``, the
tree builder, ``flow/post_cts.tcl``) on one placement of the gated RTL, in a
flow variant of its own (``expC`` to ``expL``), with 7 or 8 threads. The
first one (``expA``) used release 1.1's placement. Each tree was judged at
the clock tree with the placement estimate of the parasitics:
``flow/report_clocks.tcl`` for skew, insertion delay and SRAM offsets at the
slow corner, and ``flow/clock_power.tcl`` for the power of the clock cells at
the typical corner, each gated branch scaled by its gate's open share under
the workload (``flow/gate_rates.py``). Release 1.1's own tree, rebuilt at
``7add818``, gave 0.501 ns of skew, 3.293 ns of insertion delay and 27.5 mW
for its clock cells on the same measures.

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - buffers
     - skew / insertion (ns)
     - clock cells (mW)
   * - ``expA``
     - release 1.1's tree, every buffer sized to 150 ps at its loads
     - 1,696 ``buf_2``, 94 ``buf_4``, 17 larger
     - stopped: registers 5.2 ns after the pad at the tree builder, 525
       delay buffers to balance the taps
     -
   * - ``expC`` to ``expF``
     - own leaf trees below 16 taps and below every gate, loads grouped by
       eight, every buffer sized (75 ps above the leaves)
     - about 1,160 in the trees, 876 to 961 of them ``buf_2``
     - registers 4.3 to 4.7 ns after the pad; the SRAM gate of ``look3``
       found no tree net with room within reach (``expC``, ``expE``), or its
       offset came out at -0.48 ns (``expF``)
     -
   * - ``expG``
     - tree builder below 64 taps, every buffer sized, 60 ps above the
       leaves
     - 1,761 ``buf_2``
     - registers 4.84 ns after the pad at the tree builder
     -
   * - ``expH``
     - tree builder, only the drivers of registers and gates sized, the
       stages above keep ``buf_16``
     - 1,188 ``buf_2``, 655 ``buf_16``
     - 1.174 / 3.502
     - 11.28
   * - ``expI``
     - as ``expH``, taps delayed to the mean of all registers, five
       balancing passes
     - as ``expH``, 539 delay cells
     - 1.246 / 3.964
     - 12.49
   * - ``expJ``
     - as ``expI``, the tree builder's leaf buffer ``buf_4``, gates hung
       only on ``buf_16`` nets
     - 1,300 ``buf_4``, 655 ``buf_16``
     - 1.028 / 3.786
     - 12.54
   * - ``expK``
     - as ``expJ`` with a ``buf_2`` leaf
     - 1,202 ``buf_2``, 642 ``buf_16``
     - 1.019 / 3.784
     - 12.21
   * - ``expL``
     - gates hoisted to the trunk and branch nets before balancing, taps
       delayed below the tap net, gates and SRAM gates hung only on branch
       nets
     - 1,188 ``buf_2``, 655 ``buf_16``, 550 delay cells
     - 0.668 / 3.214
     - 12.25
   * - ``expM``
     - release 1.1's clock tree scripts on the gated RTL, nothing sized
     - 1,976 ``buf_16`` from the tree builder
     - 0.939 / 3.216
     - 15.62
   * - ``expN``
     - as ``expL`` with ``buf_4`` as the smallest leaf, late gates hung at or
       before their arrival and trimmed by delay cells, six passes
     - 1,293 ``buf_4``, 677 ``buf_16``, 489 delay cells
     - 0.578 / 3.127, SRAM offsets 0.297 to 0.384
     - 12.46

Two trials after the release run took its placement (``exp12``, 2 threads):
``expO`` removed the clock buffers left without a load after the balancing
(167), and ``expP`` also the tree builder's 462 dummy loads before the
sizing and 161 unloaded buffers after the balancing, which is the flow of
the commit after the release run. ``expP`` gave 0.449 ns of skew, 3.015 ns
of insertion delay, SRAM offsets of 0.325 to 0.440 ns and 11.49 mW for the
clock cells, against 0.566 ns, 3.020 ns, 0.289 to 0.373 ns and the release
run's own figures at the same stage. Its largest offsets would pass 0.5 ns
if routing moves them by 0.13 ns again, as in release 1.1, so the next run
needs a smaller ``SRAM_CLOCK_OFFSET`` with it.

``expR`` is the flow of commit ``f234a7c`` on the same placement: unloaded
buffers and dummy loads removed, clock nets over the fanout limit split (one
copy made), and ``SRAM_CLOCK_OFFSET`` at 0.3 ns. ``flow/report_clocks.tcl``
on its ``4_cts.odb`` (slow, placement parasitics): 0.449 ns of skew, 2.566 to
3.015 ns of insertion delay, SRAM offsets of 0.279 to 0.400 ns, 2,358 clock
buffers, PASS. The release 1.2 run moved the largest offset up by 0.056 ns
from the tree to the final database, which would put ``hist0`` near 0.46 ns.

What the trials showed:

* Sizing every stage to its load makes each stage slow, and the tree
  builder's trees are four to six stages deep below each tap and gate. The
  registers then lie 4.8 to 5.2 ns after the pad against the 3.5 ns limit.
  The upper stages are few (655 to 700 buffers, 3.5 to 7 mW), so they keep
  ``buf_16`` and only the leaf drivers are sized.
* Trees of our own with one or two levels below each tap and gate were not
  faster, since every buffer was then weak and the gates had to hang far up
  the tree, where the SRAM gates found no net with room within reach.
* With the leaves sized, the gated branches no longer balance on the tree
  builder's nets. In ``expJ`` the means of the gate groups range from 2.96 to
  3.68 ns: the delay buffers that bring the taps to the mean also delay the
  gates hung below those taps, after the gates were balanced.

* Hoisting every gate onto the branch nets and delaying the taps below the
  tap net (``expL``) brought the group means within 0.13 ns of each other.
  The rest of the skew lies inside the large gated trees, where a ``buf_2``
  leaf changes its delay with its load (0.20 to 0.31 ns at the slow corner
  from 30 to 80 fF, against 0.19 to 0.26 ns for ``buf_4``). With ``buf_4``
  as the smallest leaf and late gates trimmed from the early side
  (``expN``), skew came to 0.578 ns at the clock tree, under the
  specification's 0.6 ns and over our aim of 0.5 ns.
* Release 1.1's scripts on the gated RTL (``expM``) leave the ungated taps
  0.7 ns ahead of the gated branches, since they balance the gates to a mean
  that the gates themselves set.

The clock cells take 11 to 13 mW in every trial with sized leaves, 45% of
release 1.1's 27.5 mW, and the flip-flops on ``clk`` 4.2 mW against 14.8 mW.
``expN`` is the flow of release 1.2 (commit ``a215dd7``).
