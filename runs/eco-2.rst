eco-2: port buffers in the ECO stage
====================================

Sign-off's electrical check on eco-1 found 178 ports that meet logic with no
buffer between (184 on route-6), since no stage of the flow inserts port
buffers. eco-2 repeats eco-1 with one change in an experiment branch: the ECO
stage calls `buffer_ports -inputs -outputs -buffer_cell
sky130_fd_sc_hd__buf_2` ahead of its repairs. Without the cell named,
buffer_ports chose sky130_fd_sc_hd__clkdlybuf4s15_1, a delay cell, and that
first attempt was stopped.

It ran under make with 8 threads from route-6's detailed route, and was judged
by `signoff run --only electrical,slack`::

   [INFO RSZ-0027] Inserted 29 sky130_fd_sc_hd__buf_2 input buffers.
   [INFO RSZ-0028] Inserted 262 sky130_fd_sc_hd__buf_2 output buffers.

==================================  ======================  ======================
Figure                              eco-1                   eco-2
==================================  ======================  ======================
ports without a buffer              178                     0 (item passes)
router markers after detailed       247,475                 263,929
routing
setup func ss                       -5.761 ns (247          -8.888 ns (275
                                    endpoints)              endpoints)
recovery shift ss                   -4.456 ns               -5.104 ns
hold func ss / ff                   -1.590 / -0.173 ns      -1.560 / -0.175 ns
hold shift ss                       -4.037 ns               -4.017 ns
slew / capacitance pins at ss       1,686 / 88              1,662 / 101
==================================  ======================  ======================

The repairs in the session were the same as in eco-1 (1,170 slew
violations, setup from -8.460 to -6.347 ns, 37 hold buffers). The worst setup
path moved into a demapper
(`u_read_side.g_demap[2].u_demap.metric_scale_q[2]` to `scaled_q3[8]`), whose
nets the new route sent over the macros. With the global route overflowing,
each full detailed route detours different nets, and that spread (3.1 ns of
setup here) is larger than what the repairs gain. Port buffers therefore clear
their item, but they do not make a better layout on this route. The change is
not in the flow, and the port buffers belong in the placement repair stage,
ahead of routing, where they were not added in this session. DRC, LVS and the
own checks were not run on eco-2.
