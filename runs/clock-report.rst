Clock report
============

Written by scripts/clock_report.py under ``make clock-report`` on the layout of
run route-6, from the final netlist with sign-off's extracted parasitics (max RC
at ss, nominal at tt, min RC at ff) and the constraints of each mode. Times are
in ns with 5% OCV, and 10% on the SRAMs, whose typical-only timing view makes
every figure that involves a macro clock pin an estimate.

44 figures are outside their limits, marked (fail) below. Every figure was read.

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
core_clk   func   ss_100C_1v60  7358   4.442     7.067 (fail)  5.141  2.157 (fail)  4.002 (fail)
core_clk   func   tt_025C_1v80  7358   2.486     4.179 (fail)  2.843  1.432 (fail)  2.850 (fail)
core_clk   func   ff_n40C_1v95  7358   1.606     2.760         1.825  0.984 (fail)  2.023 (fail)
core_clk   shift  ss_100C_1v60  7358   4.442     7.067 (fail)  5.141  2.157 (fail)  4.002 (fail)
core_clk   shift  tt_025C_1v80  7358   2.486     4.179 (fail)  2.843  1.432 (fail)  2.850 (fail)
core_clk   shift  ff_n40C_1v95  7358   1.606     2.760         1.825  0.984 (fail)  2.023 (fail)
lane_clk0  func   ss_100C_1v60  230    2.831     3.729         3.327  0.599 (fail)  1.687 (fail)
lane_clk0  func   tt_025C_1v80  230    1.600     2.082         1.865  0.313         1.185 (fail)
lane_clk0  func   ff_n40C_1v95  230    1.030     1.336         1.198  0.197         0.843 (fail)
lane_clk0  shift  ss_100C_1v60  230    2.831     3.729         3.327  0.599 (fail)  1.687 (fail)
lane_clk0  shift  tt_025C_1v80  230    1.600     2.082         1.865  0.313         1.185 (fail)
lane_clk0  shift  ff_n40C_1v95  230    1.030     1.336         1.198  0.197         0.843 (fail)
lane_clk1  func   ss_100C_1v60  230    3.815     4.464         4.160  0.247         2.790 (fail)
lane_clk1  func   tt_025C_1v80  230    2.202     2.576         2.401  0.143         1.963 (fail)
lane_clk1  func   ff_n40C_1v95  230    1.396     1.635         1.522  0.091         1.400 (fail)
lane_clk1  shift  ss_100C_1v60  230    3.815     4.464         4.160  0.247         2.790 (fail)
lane_clk1  shift  tt_025C_1v80  230    2.202     2.576         2.401  0.143         1.963 (fail)
lane_clk1  shift  ff_n40C_1v95  230    1.396     1.635         1.522  0.091         1.400 (fail)
lane_clk2  func   ss_100C_1v60  230    3.170     3.963         3.602  0.459         1.999 (fail)
lane_clk2  func   tt_025C_1v80  230    1.794     2.240         2.036  0.258         1.385 (fail)
lane_clk2  func   ff_n40C_1v95  230    1.146     1.436         1.303  0.170         0.979 (fail)
lane_clk2  shift  ss_100C_1v60  230    3.170     3.963         3.602  0.459         1.999 (fail)
lane_clk2  shift  tt_025C_1v80  230    1.794     2.240         2.036  0.258         1.385 (fail)
lane_clk2  shift  ff_n40C_1v95  230    1.146     1.436         1.303  0.170         0.979 (fail)
lane_clk3  func   ss_100C_1v60  230    3.489     4.343         3.973  0.487         2.362 (fail)
lane_clk3  func   tt_025C_1v80  230    1.990     2.452         2.249  0.253         1.646 (fail)
lane_clk3  func   ff_n40C_1v95  230    1.259     1.543         1.419  0.151         1.157 (fail)
lane_clk3  shift  ss_100C_1v60  230    3.489     4.343         3.973  0.487         2.362 (fail)
lane_clk3  shift  tt_025C_1v80  230    1.990     2.452         2.249  0.253         1.646 (fail)
lane_clk3  shift  ff_n40C_1v95  230    1.259     1.543         1.419  0.151         1.157 (fail)
reg_clk    func   ss_100C_1v60  1368   2.769     3.780         3.213  0.720         0.814 (fail)
reg_clk    func   tt_025C_1v80  1368   1.554     2.111         1.799  0.393         0.533
reg_clk    func   ff_n40C_1v95  1368   1.023     1.374         1.181  0.243         0.386
reg_clk    shift  ss_100C_1v60  1368   2.769     3.780         3.213  0.720         0.814 (fail)
reg_clk    shift  tt_025C_1v80  1368   1.554     2.111         1.799  0.393         0.533
reg_clk    shift  ff_n40C_1v95  1368   1.023     1.374         1.181  0.243         0.386
=========  =====  ============  =====  ========  ============  =====  ============  ============

Balance figure
--------------

The LDPC decoder and the grant block balance their trees to the mean core_clk
insertion delay in functional mode, and the core_clk port budgets count from it.

============  =============================
Corner        Mean core_clk insertion delay
============  =============================
ss_100C_1v60  5.141
tt_025C_1v80  2.843
ff_n40C_1v95  1.825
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
lane0 wr_ptr_gray  func   0.909     0.465     0.304     0.497      0.273      0.180
lane0 wr_ptr_gray  shift  0.909     0.465     0.304     0.497      0.273      0.180
lane0 rd_ptr_gray  func   1.070     0.510     0.305     0.718      0.362      0.225
lane0 rd_ptr_gray  shift  1.070     0.510     0.305     0.718      0.362      0.225
lane1 wr_ptr_gray  func   0.913     0.464     0.301     0.609      0.337      0.218
lane1 wr_ptr_gray  shift  0.913     0.464     0.301     0.609      0.337      0.218
lane1 rd_ptr_gray  func   1.060     0.524     0.320     0.770      0.417      0.270
lane1 rd_ptr_gray  shift  1.060     0.524     0.320     0.770      0.417      0.270
lane2 wr_ptr_gray  func   0.932     0.481     0.314     0.537      0.300      0.198
lane2 wr_ptr_gray  shift  0.932     0.481     0.314     0.537      0.300      0.198
lane2 rd_ptr_gray  func   1.078     0.550     0.344     0.905      0.498      0.326
lane2 rd_ptr_gray  shift  1.078     0.550     0.344     0.905      0.498      0.326
lane3 wr_ptr_gray  func   0.933     0.480     0.314     0.586      0.327      0.213
lane3 wr_ptr_gray  shift  0.933     0.480     0.314     0.586      0.327      0.213
lane3 rd_ptr_gray  func   1.283     0.622     0.381     0.875      0.456      0.296
lane3 rd_ptr_gray  shift  1.283     0.622     0.381     0.875      0.456      0.296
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
0     func   0.293    0.148    0.088
0     shift  0.293    0.148    0.088
1     func   0.283    0.144    0.087
1     shift  0.283    0.144    0.087
2     func   0.289    0.146    0.087
2     shift  0.289    0.146    0.087
3     func   0.285    0.145    0.088
3     shift  0.285    0.145    0.088
4     func   0.281    0.144    0.088
4     shift  0.281    0.144    0.088
5     func   0.286    0.146    0.089
5     shift  0.286    0.146    0.089
6     func   0.290    0.148    0.090
6     shift  0.290    0.148    0.090
7     func   0.322    0.165    0.101
7     shift  0.322    0.165    0.101
8     func   0.290    0.147    0.090
8     shift  0.290    0.147    0.090
9     func   0.302    0.153    0.091
9     shift  0.302    0.153    0.091
====  =====  =======  =======  =======
