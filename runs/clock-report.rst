Clock report
============

Written by scripts/clock_report.py under ``make clock-report`` on the layout of
run route-13, from the final netlist with sign-off's extracted parasitics (max
RC at ss, nominal at tt, min RC at ff) and the constraints of each mode. Times
are in ns with 5% OCV, and 10% on the SRAMs, whose typical-only timing view
makes every figure that involves a macro clock pin an estimate.

8 figures are outside their limits, marked (fail) below. Every figure was read.

Insertion delay and skew
------------------------

Each flop and macro clock pin of a clock is a sink. Earliest and latest are the
extremes of the early and late arrivals, the mean takes each sink midway between
the two, and skew is the larger spread of the late or the early arrivals. Slew is the
worst over every pin of the tree. The limits are 3.0 ns of insertion delay on core_clk,
a skew of 0.6 ns on core_clk and 0.5 ns on each lane clock, and the SDC's 0.75 ns of
slew on every clock.

=========  =====  ============  =====  ========  ============  =====  ============  ============
Clock      Mode   Corner        Sinks  Earliest  Latest        Mean   Skew          Slew
=========  =====  ============  =====  ========  ============  =====  ============  ============
core_clk   func   ss_100C_1v60  7370   2.646     4.634 (fail)  3.364  1.710 (fail)  0.821 (fail)
core_clk   func   tt_025C_1v80  7370   1.502     2.577         1.881  0.916 (fail)  0.570
core_clk   func   ff_n40C_1v95  7370   1.018     1.692         1.254  0.567         0.425
core_clk   shift  ss_100C_1v60  7370   2.646     4.634 (fail)  3.364  1.710 (fail)  0.821 (fail)
core_clk   shift  tt_025C_1v80  7370   1.502     2.577         1.881  0.916 (fail)  0.570
core_clk   shift  ff_n40C_1v95  7370   1.018     1.692         1.254  0.567         0.425
lane_clk0  func   ss_100C_1v60  230    1.716     2.079         1.913  0.182         0.486
lane_clk0  func   tt_025C_1v80  230    0.965     1.149         1.061  0.082         0.291
lane_clk0  func   ff_n40C_1v95  230    0.651     0.772         0.714  0.052         0.207
lane_clk0  shift  ss_100C_1v60  230    1.716     2.079         1.913  0.182         0.486
lane_clk0  shift  tt_025C_1v80  230    0.965     1.149         1.061  0.082         0.291
lane_clk0  shift  ff_n40C_1v95  230    0.651     0.772         0.714  0.052         0.207
lane_clk1  func   ss_100C_1v60  230    1.852     2.341         2.009  0.294         0.506
lane_clk1  func   tt_025C_1v80  230    1.029     1.289         1.114  0.152         0.300
lane_clk1  func   ff_n40C_1v95  230    0.688     0.861         0.746  0.100         0.214
lane_clk1  shift  ss_100C_1v60  230    1.852     2.341         2.009  0.294         0.506
lane_clk1  shift  tt_025C_1v80  230    1.029     1.289         1.114  0.152         0.300
lane_clk1  shift  ff_n40C_1v95  230    0.688     0.861         0.746  0.100         0.214
lane_clk2  func   ss_100C_1v60  230    1.822     2.323         1.990  0.310         0.531
lane_clk2  func   tt_025C_1v80  230    1.003     1.276         1.102  0.168         0.318
lane_clk2  func   ff_n40C_1v95  230    0.673     0.855         0.741  0.112         0.226
lane_clk2  shift  ss_100C_1v60  230    1.822     2.323         1.990  0.310         0.531
lane_clk2  shift  tt_025C_1v80  230    1.003     1.276         1.102  0.168         0.318
lane_clk2  shift  ff_n40C_1v95  230    0.673     0.855         0.741  0.112         0.226
lane_clk3  func   ss_100C_1v60  230    1.631     2.046         1.857  0.242         0.489
lane_clk3  func   tt_025C_1v80  230    0.922     1.133         1.034  0.114         0.295
lane_clk3  func   ff_n40C_1v95  230    0.625     0.763         0.697  0.073         0.210
lane_clk3  shift  ss_100C_1v60  230    1.631     2.046         1.857  0.242         0.489
lane_clk3  shift  tt_025C_1v80  230    0.922     1.133         1.034  0.114         0.295
lane_clk3  shift  ff_n40C_1v95  230    0.625     0.763         0.697  0.073         0.210
reg_clk    func   ss_100C_1v60  1368   2.307     3.792         2.824  1.243         0.614
reg_clk    func   tt_025C_1v80  1368   1.296     2.086         1.575  0.654         0.374
reg_clk    func   ff_n40C_1v95  1368   0.871     1.372         1.049  0.410         0.264
reg_clk    shift  ss_100C_1v60  1368   2.307     3.792         2.824  1.243         0.614
reg_clk    shift  tt_025C_1v80  1368   1.296     2.086         1.575  0.654         0.374
reg_clk    shift  ff_n40C_1v95  1368   0.871     1.372         1.049  0.410         0.264
=========  =====  ============  =====  ========  ============  =====  ============  ============

Balance figure
--------------

The LDPC decoder and the grant block balance their trees to the mean core_clk
insertion delay in functional mode, and the core_clk port budgets count from it.

============  =============================
Corner        Mean core_clk insertion delay
============  =============================
ss_100C_1v60  3.364
tt_025C_1v80  1.881
ff_n40C_1v95  1.254
============  =============================

Gray-coded pointers
-------------------

Delay runs from the clock pin of a pointer bit to the D pin of its first synchronizer
flop, at most 5.0 ns, and spread is the difference between the latest and earliest
arrival over the five bits, at most 1.5 ns. The write pointer of each lane crosses into
core_clk and the read pointer into the lane clock.

=================  =====  ========  ========  ========  =========  =========  =========
Bus                Mode   Delay ss  Delay tt  Delay ff  Spread ss  Spread tt  Spread ff
=================  =====  ========  ========  ========  =========  =========  =========
lane0 wr_ptr_gray  func   0.964     0.506     0.333     0.388      0.222      0.156
lane0 wr_ptr_gray  shift  0.964     0.506     0.333     0.388      0.222      0.156
lane0 rd_ptr_gray  func   0.959     0.500     0.331     0.439      0.260      0.182
lane0 rd_ptr_gray  shift  0.959     0.500     0.331     0.439      0.260      0.182
lane1 wr_ptr_gray  func   0.925     0.480     0.317     0.375      0.208      0.146
lane1 wr_ptr_gray  shift  0.925     0.480     0.317     0.375      0.208      0.146
lane1 rd_ptr_gray  func   1.260     0.631     0.399     0.705      0.375      0.249
lane1 rd_ptr_gray  shift  1.260     0.631     0.399     0.705      0.375      0.249
lane2 wr_ptr_gray  func   0.953     0.500     0.330     0.407      0.228      0.159
lane2 wr_ptr_gray  shift  0.953     0.500     0.330     0.407      0.228      0.159
lane2 rd_ptr_gray  func   1.316     0.672     0.423     0.957      0.522      0.341
lane2 rd_ptr_gray  shift  1.316     0.672     0.423     0.957      0.522      0.341
lane3 wr_ptr_gray  func   0.913     0.466     0.303     0.392      0.214      0.147
lane3 wr_ptr_gray  shift  0.913     0.466     0.303     0.392      0.214      0.147
lane3 rd_ptr_gray  func   1.240     0.617     0.389     0.836      0.441      0.296
lane3 rd_ptr_gray  shift  1.240     0.617     0.389     0.836      0.441      0.296
=================  =====  ========  ========  ========  =========  =========  =========

Capture registers against clk1
------------------------------

The lead is the arrival of clk1 at a bank's macro less the latest arrival at that
bank's capture registers, late against late and early against early, whichever is
smaller. It must be at least 0.05 ns at every corner, because the macro does not
hold dout1.

====  =====  =======  =======  =======
Bank  Mode   Lead ss  Lead tt  Lead ff
====  =====  =======  =======  =======
0     func   0.291    0.149    0.091
0     shift  0.291    0.149    0.091
1     func   0.294    0.150    0.091
1     shift  0.294    0.150    0.091
2     func   0.413    0.220    0.140
2     shift  0.413    0.220    0.140
3     func   0.276    0.142    0.087
3     shift  0.276    0.142    0.087
4     func   0.288    0.148    0.091
4     shift  0.288    0.148    0.091
5     func   0.291    0.150    0.091
5     shift  0.291    0.150    0.091
6     func   0.280    0.143    0.086
6     shift  0.280    0.143    0.086
7     func   0.278    0.142    0.087
7     shift  0.278    0.142    0.087
8     func   0.281    0.143    0.086
8     shift  0.281    0.143    0.086
9     func   0.266    0.138    0.085
9     shift  0.266    0.138    0.085
====  =====  =======  =======  =======
