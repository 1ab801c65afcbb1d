.. ---------------------------------------------------------------------------
.. scan_hold_cause.rst    Hold of the chain links by clock leaf, run 42
.. ---------------------------------------------------------------------------

=========================================
Run 42: scan chain hold by clock leaf
=========================================

1 Run
=====

Run 42 is the base of release 1.0 built again from commit d8ffdfc with
``make finish``. Its routed DEF has the same sha256 as that of run 36
(26df54f0...), so every figure below holds for the signed-off base. The
sign-off command was run on it with ``--only slack`` to extract its
parasitics, and ``make scan-hold`` then timed every chain link in OpenROAD
with the fast corner's Liberty, the functional constraints and the fast
corner's SPEF, one corner loaded.

A chain link runs from the QN pin of one scan flop to the SI pin of the
next, through the buffers between them. ``scripts/scan_hold.tcl`` writes one
line a link with its hold slack, and with the slack it would have without its
buffers, which is the slack less the delay from QN to SI. It also gives the
two flops' nominal clock arrivals, the branch point of their clock paths and
the pessimism that the timer removes there. ``scripts/scan_hold.py`` sums the
lines by whether the two flops hang on one leaf net of the clock tree.

2 Results
=========

The table below gives the links of run 42 by leaf sharing. The direct slack
is the hold slack of the link with no buffer, at the 5th, 50th and 95th
percentile. The layout stages repair hold to a margin of 10 ps.

.. table:: Chain links of run 42 at the fast corner

   ========================== =========== ============
   Figure                     Same leaf   Other leaf
   ========================== =========== ============
   Links                      7,317       13,269
   Links with hold buffers    0           10,068
   Hold buffers on the links  0           11,784
   Direct slack, p5/p50/p95   14.1/16.6/  -4.0/5.5/
                              25.6 ps     16.9 ps
   Direct slack under 10 ps   0           9,864
   Pessimism removed, median  25.1 ps     16.2 ps
   Common path over latency   0.99        0.64
   ========================== =========== ============

The launch clock arrival less the capture clock arrival, without derates,
spreads from -8.6 to +8.6 ps between the 1st and 99th percentile, and from
-5.9 to +5.8 ps between the 5th and 95th on links across leaves. The tree has
1,078 leaf nets with scan flops on core_clk and 18 on pcie_clk. The routed
length of the nets on the links is 123,034 um.

The skew between neighbours is thus small, and it is not what makes the
buffers. Two lines of the timer's reports show the cause. A link on one leaf
(``u_beat_buffer.chain[14][1]`` to ``chain[0][0]``) gets back the derates of
its whole clock path, and one across leaves gets back only those of the
path down to the branch point:

::

   same leaf    8.0  195.6  clock uncertainty
              -27.5  168.1  clock reconvergence pessimism
                5.8  173.9  library hold time
               16.9         slack (MET)

   other leaf   8.0  195.8  clock uncertainty
              -21.5  174.4  clock reconvergence pessimism
                5.8  180.2  library hold time
               10.7         slack (MET)

Clock-to-QN at the fast corner is about 31 ps, the SI hold time 5.8 ps and
the hold uncertainty 8 ps. Below the branch point the 5% early and late
derates act on about a third of the 190 ps latency, so the timer gives back
about 9 ps less for a link across leaves than for one on a leaf. With the
spread of the arrivals and the longer wires between leaves, the median
direct slack falls from 16.6 to 5.5 ps, under the 10 ps margin.

3 Derivation and rule
=====================

No link on one leaf needed a buffer, and none is under the margin, so an
order whose neighbours share a leaf net leaves buffers only where a chain
moves from one leaf to the next. If each chain takes the flops of one leaf
together, a domain has about one leaf change for each leaf: about 1,078 - 14
plus at most 13 leaves cut between two chains on core_clk, and about 18 - 2
plus 1 on pcie_clk, about 1,094 in all. At the 0.89 buffers a link that
links across leaves carry in run 42 (11,784 of 13,269), about 970 buffers
would remain on the links, and about 10,800 of the 11,784 could go. The
scan inputs at which runs of hold buffers end, which ``make cell-classes``
counts, would fall from 10,074 to at most the 1,094 links across leaves.

The rule chosen is therefore to stitch after the clock tree and before any
hold repair, by leaf net: leaves in serpentine order of their centres, the
flops of each leaf together along a short path, and the domain's sequence
cut into its chains. Ordering the leaves by clock arrival as well would save
a part of the remaining buffers at the cost of longer links, and was not
needed for the target of 2,000.

4 Not checked
=============

The direct slack is derived from the routed link with its buffers, less the
buffers' delay. It leaves out the small change in the QN pin's load and the
wire of a direct link. Runs 43 and 44 measure the links in place. The shift mode was not
timed separately, since it uses the same tree, derates and hold uncertainty.
