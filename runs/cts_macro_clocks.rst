.. ---------------------------------------------------------------------------
.. cts_macro_clocks.rst    SRAM clock pins in the clock tree
.. ---------------------------------------------------------------------------

==========================================
Runs 9 to 12: SRAM clock pins and the tree
==========================================

1 Finding
=========

Runs 9 and 10 took the 27 SRAM and register file clock pins off their nets
before the tree was built and hung them on the register tree afterwards.
Each pin sits behind one of the coarse gates of ``u_clock_reset`` and had
to stay behind it, so it could only join a leaf of its own gate's branch.

Run 9 joined each pin to the nearest leaf net. The leaves of ``g_gate[2]``
lie near the skid buffers, up to 107 um from the east end of the beat
buffer row, and six beat buffer macros landed on one leaf net. Their clock
came about 250 ps late, and hold repair started on 10,690 endpoints:

::

   u_beat_buffer.g_bank\[1\].g_macro\[3\].u_data.u_macro/wd_in[20]   hold -249.0 ps

Run 9 was stopped there. Run 10 gave each pin a BUFx12f of its own beside
the nearest leaf buffer, fed from that buffer's input. The long wire then
moved behind the new buffer, and the beat buffer was still clocked about
100 ps after the registers:

::

    244.8         network latency u_pending_queue.g_qp[37].own_second_tag[2]$_DFFE_PP_/CLK
            408.0 network latency u_beat_buffer.g_bank[1].g_macro[3].u_data.u_macro/clk

2 Fix
=====

Run 11 left the pins on their nets and let the skew limit of the tree
builder hold them to the registers' latency. At a limit of 50 ps the
macros came out at the early end of the register spread (the earliest
clock pin, at 245 ps derated, was a beat buffer macro), and hold repair
faced an eighth of run 9's negative hold slack. Run 12 tightened the
limit to 40 ps, which leaves the 26 ps that the tree builder expects
routing to add within the 80 ps skew target, and repaired setup and hold.
The table below compares the four runs after the tree at the slow
corner. Spread is the difference between the latest and earliest rising
clock arrival over register and macro clock pins of ``core_clk``, with
the 5% derates.

.. table:: SRAM clock pins before and after the change

   ====== ====================== ============ ============ ========== ========
   Run    Macro clock pins       Setup WNS    Hold WNS     Spread     Cells
   ====== ====================== ============ ============ ========== ========
   9      on nearest leaf net    -112.5 ps    -249.0 ps    610.4 ps   stopped
   10     own buffer at a leaf   -0.04 ps     +10.0 ps     412.4 ps   90,777
   11     on the tree, 50 ps     -84.5 ps     -48.8 ps     82.6 ps    trial
   12     on the tree, 40 ps     +39.9 ps     +10.0 ps     76.3 ps    89,537
   ====== ====================== ============ ============ ========== ========

Runs 9 and 11 show the slack before repair, runs 10 and 12 after it. With
the derates taken out, run 12's spread is 47.1 ps at the slow corner and
33.1 ps at the fast one.

3 Open
======

The coarse gates sit near the root, 243 ps ahead of the last register.
Their enable paths met setup in run 12 (56.1 ps on the worst gate enable),
but two of those nets broke the slew limit, which was found only after
routing (runs 16 to 20, section 1).
