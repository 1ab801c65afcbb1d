.. ---------------------------------------------------------------------------
.. cell_classes.rst    Placed cells of run 31 by class
.. ---------------------------------------------------------------------------

==================================
Run 31: placed cells by class
==================================

1 Count
=======

The routed block of run 31 holds 87,213 placed cells, without taps, end
caps, fill and macros, where the plan had estimated about 50,000. The count
below comes from ``scripts/cell_classes.py``, which reads the routed DEF and
the synthesized netlist (``make cell-classes``). A cell whose name is in the
netlist is a synthesized cell, split by whether its master changed. Every
other cell is classed by the name prefix that the layout stage gave it
(``hold``, ``rebuffer``, ``load_slew``, ``input``, ``output``, ``clkbuf_``,
``scan_en_``), or by its master for taps and tie cells. No cell was left
without a class.

::

   synthesized logic, unchanged                        26490   28.3%
   synthesized flops swapped to scan flops             20541   22.0%
   hold buffers                                        13790   14.8%
   synthesized cells 63341, of them not placed 1194

The script's shares count the taps and end caps too. The placed cells by
class are given in the table below, with shares of the placed cells alone.

.. table:: Placed cells of run 31 by class

   ============================================ ======== =======
   Class                                        Cells    Share
   ============================================ ======== =======
   Synthesized logic, unchanged                 26,490   30.4%
   Synthesized flops swapped to scan flops      20,541   23.6%
   Synthesized clock gates sized or set to LVT  367      0.4%
   Synthesized cells resized by repair          14,749   16.9%
   Hold buffers                                 13,790   15.8%
   Repair buffers                               7,499    8.6%
   Clock tree                                   1,205    1.4%
   Port buffers                                 966      1.1%
   Scan enable tree                             925      1.1%
   Tie cells                                    681      0.8%
   Placed cells                                 87,213   100%
   Taps and end caps (not counted above)        6,250
   ============================================ ======== =======

Of the 63,341 synthesized cells, 1,194 are not in the routed block. Repair
took out most of them, and the chain stitching removes the tie cells that
held the scan outputs.

2 Hold buffers
==============

Hold buffers are the largest class that the layout adds. The script traces
each run of hold buffers from its first buffer to the pins where it ends,
which are given in the table below.

.. table:: Ends of the runs of hold buffers, run 31

   ====================== =======
   End                    Pins
   ====================== =======
   Scan input (SI)        9,642
   Flop data input (D)    1,096
   Macro input            1,082
   Logic input            320
   ====================== =======

Four fifths of the ends are scan inputs. A chain is stitched by location,
so the flop that drives a scan input is a neighbour with almost no wire
between them, and any clock skew between the two must be made up by
buffers. This was so before the layout stages left ``scan_en`` free. Run 25,
timed with ``scan_en`` held at 0, had 13,957 hold buffers whose runs ended
at 9,639 scan inputs, because the scan flop's hold check on its scan input
stays in force under that case analysis.

3 Synthesized cells by unit
===========================

The netlist is flat. Registers, macros and clock gates keep their unit's
instance name, and every logic cell is given to the unit of the nearest
named cell in its fan-out, found by a walk back from all named cells at
once. Logic that reaches only output ports stays apart. The counts are
given in the specification, section 5.

4 Open
======

The unit split of logic cells is by connectivity, not by the synthesis
hierarchy, so logic shared between units goes to whichever unit is reached
first. A synthesis with the units kept as modules would give exact figures
and was not run. The 3,561 cells that reach only output ports belong
mostly to egress and completion_mux and are not split further.

5 Run 36, the signed-off base
=============================

``make cell-classes`` on the routed block of run 36 gave the classes below,
for 87,369 placed cells and 6,250 taps and end caps (93,619 in all).

::

   synthesized logic, unchanged                        26479   28.3%
   synthesized flops swapped to scan flops             20602   22.0%
   synthesized clock gates sized or set to LVT           367    0.4%
   synthesized cells resized by repair                 14609   15.6%
   scan enable tree                                      958    1.0%
   taps and end caps                                    6250    6.7%
   port buffers                                          963    1.0%
   repair buffers                                       7211    7.7%
   hold buffers                                        14265   15.2%
   clock tree                                           1243    1.3%
   tie cells added                                       672    0.7%

Of the runs of hold buffers, 10,074 end on a scan input, 1,120 on a flop's
data input and 1,077 on a macro input. The hold buffers on scan inputs are
the largest class that serves no functional path, and stitching the chains
with their flops' clock arrival in view would remove most of them. That was
not done.
