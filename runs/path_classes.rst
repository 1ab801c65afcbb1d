.. ---------------------------------------------------------------------------
.. path_classes.rst    Worst routed setup path of each class, run 31
.. ---------------------------------------------------------------------------

=========================================
Run 31: worst setup path of each class
=========================================

1 Run
=====

``scripts/path_classes.tcl`` (``make path-classes``) reads the routed DEF of
run 31 in OpenROAD with the slow Liberty, the functional SDC and the slow
corner's SPEF that the sign-off command extracted in run 34. The SPEF is
read before the SDC, so that the port delays count from the same mean clock
arrival as at sign-off, and again after it. The script reports the worst
setup path of each class below, and fails if a class has no constrained
path.

.. table:: Path classes

   ===================== ====================================================
   Class                 Paths
   ===================== ====================================================
   all                   every path, for comparison with the sign-off figure
   macro_to_register     from any macro to a register data input
   register_to_register  from a register to a register data input
   register_to_macro     from a register to a macro input
   coarse_gate_enable    from a register to the enable of a coarse gate of
                         clock_reset
   fine_gate_enable      from a register to the enable of any other gate
   release_pick          from an eligibility register of release_pick to a
                         grant register
   NAME_in, NAME_out     from an input group, or to an output group, of each
                         interface and of the scan ports
   ===================== ====================================================

2 Results
=========

The worst path of the whole block, 61.8 ps, is the figure that the sign-off
command gave for run 31 (``setup_slack_ns=0.0618``), on the same path. The
worst path of each class is given in the table below.

.. table:: Worst setup slack by class, run 31, slow corner

   ==================== ======== ===================================================== =============================================================
   Class                Slack    Startpoint                                            Endpoint
   ==================== ======== ===================================================== =============================================================
   macro_to_register    131.9 ps u_pending_queue.g_memory[0].u_sram.u_macro/rd_out[19] u_egress.request_single
   register_to_register 65.9 ps  u_beat_buffer.free_map[13]                            u_beat_buffer.chunk_free_count[4]
   register_to_macro    114.7 ps u_pending_queue.pool_free[1]                          u_converter.g_group[0].g_copy[0].u_context.u_macro/addr_in[5]
   coarse_gate_enable   480.1 ps u_clock_reset.clock_on[4]                             u_clock_reset.g_gate[4].u_gate.u_icg/ENA
   fine_gate_enable     114.1 ps u_converter.enq_rd_ptr[1]                             u_pending_queue.g_link[242].u_gate.u_icg/ENA
   release_pick         231.4 ps u_release_pick.eligible[1]                            u_release_pick.grant[23]
   ingress_in           262.1 ps ingress_valid                                         u_ingress_fifo.u_port_gate.u_icg/ENA
   ingress_out          315.8 ps u_ingress_fifo.ready_q                                ingress_ready
   read_desc_in         76.6 ps  read_desc_valid                                       u_converter.g_read_buffer[1].u_gate.u_icg/ENA
   read_desc_out        168.6 ps u_region_check.rc_open                                read_desc_ready
   egress_in            61.8 ps  egress_ready                                          u_release_pick.eligible[9]
   egress_out           154.1 ps u_egress.beat_head[2]                                 egress_data[123]
   ack_in               192.5 ps ack_data[4]                                           u_scoreboard.ack_tag[4]
   ack_out              188.3 ps u_clock_reset.clock_on[4]                             ack_ready
   completion_in        115.1 ps completion_ready                                      u_completion_mux.port_data[21]
   completion_out       150.9 ps u_completion_mux.port_data[108]                       completion_data[108]
   scan_in              256.7 ps scan_in[7]                                            u_pending_queue.g_slot[11].own_desc[11] (SI)
   scan_out             187.4 ps u_pending_queue.g_link[139].entry_valid               scan_out[11]
   ==================== ======== ===================================================== =============================================================

Register names are shortened: the cell suffix that synthesis adds
(``$_DFF_P_`` and the like) and the pins are left out where the endpoint is a
data input.

The block's worst path is the ``egress_ready`` input into the release
pick's eligibility registers, at 61.8 ps. The release pick itself, from
eligibility to grant, has 231.4 ps, so the one-cycle pick over 48 QPs closes
with a quarter of the period to spare. Every coarse gate enable has more
than 480 ps, because each enable is one register and a wire. The
register-to-register class, at 65.9 ps, is a counter update in the beat
buffer's free list.

3 Open
======

Only setup at the slow corner in the functional mode is reported. Hold and
the shift mode are in the sign-off slack check of run 34, which passed. The
paths into or out of a macro rest on the macros' typical-only views with a
10% derate, so those figures are estimates.

4 Run 36, the signed-off base
=============================

The same script ran on the routed block of run 36 with the slow-corner SPEF
of its sign-off, run 37. The worst path of the block, 66.4 ps, is the
figure of run 37. The classes are given in the table below.

.. table:: Worst setup slack by class, run 36, slow corner

   ==================== ======== =========================================================
   Class                Slack    Endpoint
   ==================== ======== =========================================================
   macro_to_register    139.2 ps u_egress.request_single, from a pending-queue macro
   register_to_register 66.4 ps  u_beat_buffer.chunk_free_count[4]
   register_to_macro    120.8 ps a context macro's address
   coarse_gate_enable   389.6 ps u_clock_reset.g_gate[0].u_gate.u_icg/ENA
   fine_gate_enable     104.0 ps u_pending_queue.g_link[10].u_gate.u_icg/ENA
   release_pick         248.9 ps u_release_pick.grant[21]
   ingress_in           254.3 ps u_ingress_fifo.u_port_gate.u_icg/ENA
   ingress_out          364.1 ps ingress_ready, from u_ingress_fifo.ready_q
   read_desc_in         108.6 ps u_converter.g_read_ahead[1].ahead[0]
   read_desc_out        131.7 ps read_desc_ready, from the core reset synchroniser
   egress_in            92.2 ps  u_release_pick.eligible[45]
   egress_out           97.7 ps  egress_last
   ack_in               195.6 ps u_clock_reset.clock_on[4]
   ack_out              184.4 ps ack_ready
   completion_in        127.6 ps u_completion_mux.u_skid_gate.u_icg/ENA
   completion_out       160.2 ps completion_valid
   scan_in              276.2 ps u_pending_queue.g_slot[6].own_desc[3] (SI)
   scan_out             211.8 ps scan_out[13]
   ==================== ======== =========================================================

The worst path moved from the ``egress_ready`` input to the beat buffer's
free count, which the admission by declared size now reads. ``ingress_ready``
now leaves a pcie_clk flop of the FIFO, with 364.1 ps to spare.
