Clock report
============

Written by scripts/clock_report.py under ``make clock-report`` on the layout of
run route-5, from the final netlist with sign-off's extracted parasitics (max RC
at ss, nominal at tt, min RC at ff) and the constraints of each mode. Times are
in ns with 5% OCV, and 10% on the SRAMs, whose typical-only timing view makes
every figure that involves a macro clock pin an estimate.

86 figures are outside their limits, marked (fail) below. Every figure was read.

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
core_clk   func   ss_100C_1v60  7962   3.489     6.997 (fail)  4.966  3.141 (fail)  2.587 (fail)
core_clk   func   tt_025C_1v80  7962   1.960     3.959 (fail)  2.766  1.793 (fail)  1.769 (fail)
core_clk   func   ff_n40C_1v95  7962   1.263     2.521         1.779  1.125 (fail)  1.232 (fail)
core_clk   shift  ss_100C_1v60  7962   3.489     6.997 (fail)  4.966  3.141 (fail)  2.587 (fail)
core_clk   shift  tt_025C_1v80  7962   1.960     3.959 (fail)  2.766  1.793 (fail)  1.769 (fail)
core_clk   shift  ff_n40C_1v95  7962   1.263     2.521         1.779  1.125 (fail)  1.232 (fail)
lane_clk0  func   ss_100C_1v60  234    2.181     2.771         2.483  0.361         0.563
lane_clk0  func   tt_025C_1v80  234    1.221     1.534         1.381  0.185         0.372
lane_clk0  func   ff_n40C_1v95  234    0.809     1.010         0.911  0.116         0.265
lane_clk0  shift  ss_100C_1v60  234    2.181     2.771         2.483  0.361         0.563
lane_clk0  shift  tt_025C_1v80  234    1.221     1.534         1.381  0.185         0.372
lane_clk0  shift  ff_n40C_1v95  234    0.809     1.010         0.911  0.116         0.265
lane_clk1  func   ss_100C_1v60  234    1.853     2.833         2.291  0.785 (fail)  0.412
lane_clk1  func   tt_025C_1v80  234    1.044     1.564         1.274  0.410         0.269
lane_clk1  func   ff_n40C_1v95  234    0.693     1.024         0.841  0.258         0.192
lane_clk1  shift  ss_100C_1v60  234    1.853     2.833         2.291  0.785 (fail)  0.412
lane_clk1  shift  tt_025C_1v80  234    1.044     1.564         1.274  0.410         0.269
lane_clk1  shift  ff_n40C_1v95  234    0.693     1.024         0.841  0.258         0.192
lane_clk2  func   ss_100C_1v60  234    1.945     2.694         2.367  0.544 (fail)  0.484
lane_clk2  func   tt_025C_1v80  234    1.095     1.491         1.317  0.281         0.316
lane_clk2  func   ff_n40C_1v95  234    0.724     0.980         0.868  0.180         0.224
lane_clk2  shift  ss_100C_1v60  234    1.945     2.694         2.367  0.544 (fail)  0.484
lane_clk2  shift  tt_025C_1v80  234    1.095     1.491         1.317  0.281         0.316
lane_clk2  shift  ff_n40C_1v95  234    0.724     0.980         0.868  0.180         0.224
lane_clk3  func   ss_100C_1v60  234    1.753     2.398         2.102  0.460         0.294
lane_clk3  func   tt_025C_1v80  234    0.986     1.326         1.169  0.236         0.191
lane_clk3  func   ff_n40C_1v95  234    0.660     0.879         0.778  0.150         0.135
lane_clk3  shift  ss_100C_1v60  234    1.753     2.398         2.102  0.460         0.294
lane_clk3  shift  tt_025C_1v80  234    0.986     1.326         1.169  0.236         0.191
lane_clk3  shift  ff_n40C_1v95  234    0.660     0.879         0.778  0.150         0.135
reg_clk    func   ss_100C_1v60  1368   3.112     7.460         3.855  4.020         3.269 (fail)
reg_clk    func   tt_025C_1v80  1368   1.742     4.287         2.166  2.361         2.244 (fail)
reg_clk    func   ff_n40C_1v95  1368   1.123     2.664         1.390  1.424         1.609 (fail)
reg_clk    shift  ss_100C_1v60  1368   3.112     7.460         3.855  4.020         3.269 (fail)
reg_clk    shift  tt_025C_1v80  1368   1.742     4.287         2.166  2.361         2.244 (fail)
reg_clk    shift  ff_n40C_1v95  1368   1.123     2.664         1.390  1.424         1.609 (fail)
=========  =====  ============  =====  ========  ============  =====  ============  ============

Balance figure
--------------

The LDPC decoder and the grant block balance their trees to the mean core_clk
insertion delay in functional mode, and the core_clk port budgets count from it.

============  =============================
Corner        Mean core_clk insertion delay
============  =============================
ss_100C_1v60  4.966
tt_025C_1v80  2.766
ff_n40C_1v95  1.779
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
lane0 wr_ptr_gray  func   0.986     0.518     0.341     0.505      0.279      0.187
lane0 wr_ptr_gray  shift  0.986     0.518     0.341     0.505      0.279      0.187
lane0 rd_ptr_gray  func   1.017     0.536     0.350     0.793      0.448      0.296
lane0 rd_ptr_gray  shift  1.017     0.536     0.350     0.793      0.448      0.296
lane1 wr_ptr_gray  func   1.037     0.540     0.350     0.505      0.283      0.189
lane1 wr_ptr_gray  shift  1.037     0.540     0.350     0.505      0.283      0.189
lane1 rd_ptr_gray  func   1.036     0.537     0.347     0.686      0.383      0.255
lane1 rd_ptr_gray  shift  1.036     0.537     0.347     0.686      0.383      0.255
lane2 wr_ptr_gray  func   0.956     0.500     0.329     0.436      0.246      0.168
lane2 wr_ptr_gray  shift  0.956     0.500     0.329     0.436      0.246      0.168
lane2 rd_ptr_gray  func   1.088     0.574     0.376     0.767      0.438      0.294
lane2 rd_ptr_gray  shift  1.088     0.574     0.376     0.767      0.438      0.294
lane3 wr_ptr_gray  func   0.909     0.456     0.297     0.350      0.182      0.127
lane3 wr_ptr_gray  shift  0.909     0.456     0.297     0.350      0.182      0.127
lane3 rd_ptr_gray  func   0.996     0.525     0.346     0.652      0.377      0.254
lane3 rd_ptr_gray  shift  0.996     0.525     0.346     0.652      0.377      0.254
=================  =====  ========  ========  ========  =========  =========  =========

Capture registers against clk1
------------------------------

The lead is the arrival of clk1 at a bank's macro less the latest arrival at that
bank's capture registers, late against late and early against early, whichever is
smaller. It must be at least 0.05 ns at every corner, because the macro does not
hold dout1.

====  =====  ============  ============  ============
Bank  Mode   Lead ss       Lead tt       Lead ff
====  =====  ============  ============  ============
0     func   0.004 (fail)  0.003 (fail)  0.002 (fail)
0     shift  0.004 (fail)  0.003 (fail)  0.002 (fail)
1     func   0.007 (fail)  0.005 (fail)  0.004 (fail)
1     shift  0.007 (fail)  0.005 (fail)  0.004 (fail)
2     func   0.005 (fail)  0.004 (fail)  0.003 (fail)
2     shift  0.005 (fail)  0.004 (fail)  0.003 (fail)
3     func   0.005 (fail)  0.004 (fail)  0.003 (fail)
3     shift  0.005 (fail)  0.004 (fail)  0.003 (fail)
4     func   0.004 (fail)  0.003 (fail)  0.002 (fail)
4     shift  0.004 (fail)  0.003 (fail)  0.002 (fail)
5     func   0.006 (fail)  0.004 (fail)  0.003 (fail)
5     shift  0.006 (fail)  0.004 (fail)  0.003 (fail)
6     func   0.004 (fail)  0.003 (fail)  0.002 (fail)
6     shift  0.004 (fail)  0.003 (fail)  0.002 (fail)
7     func   0.005 (fail)  0.004 (fail)  0.003 (fail)
7     shift  0.005 (fail)  0.004 (fail)  0.003 (fail)
8     func   0.008 (fail)  0.005 (fail)  0.004 (fail)
8     shift  0.008 (fail)  0.005 (fail)  0.004 (fail)
9     func   0.006 (fail)  0.005 (fail)  0.003 (fail)
9     shift  0.006 (fail)  0.005 (fail)  0.003 (fail)
====  =====  ============  ============  ============
