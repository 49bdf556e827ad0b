Clock report
============

Written by scripts/clock_report.py under ``make clock-report`` on the layout of
run route-17, from the final netlist with sign-off's extracted parasitics (max
RC at ss, nominal at tt, min RC at ff) and the constraints of each mode. Times
are in ns with 5% OCV, and 10% on the SRAMs, whose typical-only timing view
makes every figure that involves a macro clock pin an estimate.

6 figures are outside their limits, marked (fail) below. Every figure was read.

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
core_clk   func   ss_100C_1v60  7377   2.780     3.908 (fail)  3.445  0.836 (fail)  0.865 (fail)
core_clk   func   tt_025C_1v80  7377   1.579     2.195         1.928  0.449         0.575
core_clk   func   ff_n40C_1v95  7377   1.070     1.458         1.285  0.276         0.404
core_clk   shift  ss_100C_1v60  7377   2.780     3.908 (fail)  3.445  0.836 (fail)  0.865 (fail)
core_clk   shift  tt_025C_1v80  7377   1.579     2.195         1.928  0.449         0.575
core_clk   shift  ff_n40C_1v95  7377   1.070     1.458         1.285  0.276         0.404
lane_clk0  func   ss_100C_1v60  230    1.651     2.065         1.882  0.240         0.496
lane_clk0  func   tt_025C_1v80  230    0.932     1.145         1.048  0.114         0.299
lane_clk0  func   ff_n40C_1v95  230    0.631     0.771         0.706  0.073         0.213
lane_clk0  shift  ss_100C_1v60  230    1.651     2.065         1.882  0.240         0.496
lane_clk0  shift  tt_025C_1v80  230    0.932     1.145         1.048  0.114         0.299
lane_clk0  shift  ff_n40C_1v95  230    0.631     0.771         0.706  0.073         0.213
lane_clk1  func   ss_100C_1v60  230    1.657     2.104         1.907  0.273         0.514
lane_clk1  func   tt_025C_1v80  230    0.936     1.165         1.062  0.131         0.305
lane_clk1  func   ff_n40C_1v95  230    0.631     0.782         0.713  0.085         0.217
lane_clk1  shift  ss_100C_1v60  230    1.657     2.104         1.907  0.273         0.514
lane_clk1  shift  tt_025C_1v80  230    0.936     1.165         1.062  0.131         0.305
lane_clk1  shift  ff_n40C_1v95  230    0.631     0.782         0.713  0.085         0.217
lane_clk2  func   ss_100C_1v60  230    1.634     2.077         1.880  0.271         0.497
lane_clk2  func   tt_025C_1v80  230    0.922     1.152         1.046  0.134         0.300
lane_clk2  func   ff_n40C_1v95  230    0.622     0.776         0.704  0.088         0.214
lane_clk2  shift  ss_100C_1v60  230    1.634     2.077         1.880  0.271         0.497
lane_clk2  shift  tt_025C_1v80  230    0.922     1.152         1.046  0.134         0.300
lane_clk2  shift  ff_n40C_1v95  230    0.622     0.776         0.704  0.088         0.214
lane_clk3  func   ss_100C_1v60  230    1.745     2.180         1.988  0.251         0.500
lane_clk3  func   tt_025C_1v80  230    0.990     1.217         1.113  0.122         0.300
lane_clk3  func   ff_n40C_1v95  230    0.660     0.808         0.740  0.078         0.213
lane_clk3  shift  ss_100C_1v60  230    1.745     2.180         1.988  0.251         0.500
lane_clk3  shift  tt_025C_1v80  230    0.990     1.217         1.113  0.122         0.300
lane_clk3  shift  ff_n40C_1v95  230    0.660     0.808         0.740  0.078         0.213
reg_clk    func   ss_100C_1v60  1386   2.212     3.253         2.865  0.808         0.343
reg_clk    func   tt_025C_1v80  1386   1.249     1.827         1.606  0.447         0.216
reg_clk    func   ff_n40C_1v95  1386   0.833     1.210         1.066  0.289         0.156
reg_clk    shift  ss_100C_1v60  1386   2.212     3.253         2.865  0.808         0.343
reg_clk    shift  tt_025C_1v80  1386   1.249     1.827         1.606  0.447         0.216
reg_clk    shift  ff_n40C_1v95  1386   0.833     1.210         1.066  0.289         0.156
=========  =====  ============  =====  ========  ============  =====  ============  ============

Balance figure
--------------

The LDPC decoder and the grant block balance their trees to the mean core_clk
insertion delay in functional mode, and the core_clk port budgets count from it.

============  =============================
Corner        Mean core_clk insertion delay
============  =============================
ss_100C_1v60  3.445
tt_025C_1v80  1.928
ff_n40C_1v95  1.285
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
lane0 wr_ptr_gray  func   0.975     0.515     0.340     0.416      0.238      0.166
lane0 wr_ptr_gray  shift  0.975     0.515     0.340     0.416      0.238      0.166
lane0 rd_ptr_gray  func   1.468     0.767     0.490     1.171      0.633      0.411
lane0 rd_ptr_gray  shift  1.468     0.767     0.490     1.171      0.633      0.411
lane1 wr_ptr_gray  func   0.958     0.501     0.329     0.403      0.227      0.156
lane1 wr_ptr_gray  shift  0.958     0.501     0.329     0.403      0.227      0.156
lane1 rd_ptr_gray  func   1.324     0.672     0.426     0.963      0.522      0.344
lane1 rd_ptr_gray  shift  1.324     0.672     0.426     0.963      0.522      0.344
lane2 wr_ptr_gray  func   0.976     0.512     0.336     0.421      0.240      0.163
lane2 wr_ptr_gray  shift  0.976     0.512     0.336     0.421      0.240      0.163
lane2 rd_ptr_gray  func   1.002     0.506     0.322     0.566      0.312      0.212
lane2 rd_ptr_gray  shift  1.002     0.506     0.322     0.566      0.312      0.212
lane3 wr_ptr_gray  func   0.922     0.475     0.311     0.326      0.183      0.128
lane3 wr_ptr_gray  shift  0.922     0.475     0.311     0.326      0.183      0.128
lane3 rd_ptr_gray  func   1.286     0.662     0.423     0.864      0.472      0.315
lane3 rd_ptr_gray  shift  1.286     0.662     0.423     0.864      0.472      0.315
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
1     func   0.287    0.147    0.089
1     shift  0.287    0.147    0.089
2     func   0.288    0.147    0.090
2     shift  0.288    0.147    0.090
3     func   0.283    0.144    0.088
3     shift  0.283    0.144    0.088
4     func   0.289    0.148    0.090
4     shift  0.289    0.148    0.090
5     func   0.286    0.146    0.089
5     shift  0.286    0.146    0.089
6     func   0.287    0.146    0.088
6     shift  0.287    0.146    0.088
7     func   0.277    0.142    0.087
7     shift  0.277    0.142    0.087
8     func   0.282    0.143    0.087
8     shift  0.282    0.143    0.087
9     func   0.267    0.138    0.085
9     shift  0.267    0.138    0.085
====  =====  =======  =======  =======
