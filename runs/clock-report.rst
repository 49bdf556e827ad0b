Clock report
============

Written by scripts/clock_report.py under ``make clock-report`` on the layout of
run route-12, from the final netlist with sign-off's extracted parasitics (max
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
core_clk   func   ss_100C_1v60  7370   2.605     4.580 (fail)  3.322  1.701 (fail)  0.809 (fail)
core_clk   func   tt_025C_1v80  7370   1.476     2.547         1.857  0.916 (fail)  0.560
core_clk   func   ff_n40C_1v95  7370   1.001     1.672         1.238  0.566         0.417
core_clk   shift  ss_100C_1v60  7370   2.605     4.580 (fail)  3.322  1.701 (fail)  0.809 (fail)
core_clk   shift  tt_025C_1v80  7370   1.476     2.547         1.857  0.916 (fail)  0.560
core_clk   shift  ff_n40C_1v95  7370   1.001     1.672         1.238  0.566         0.417
lane_clk0  func   ss_100C_1v60  230    1.709     2.073         1.906  0.184         0.486
lane_clk0  func   tt_025C_1v80  230    0.960     1.144         1.056  0.082         0.291
lane_clk0  func   ff_n40C_1v95  230    0.648     0.768         0.710  0.052         0.207
lane_clk0  shift  ss_100C_1v60  230    1.709     2.073         1.906  0.184         0.486
lane_clk0  shift  tt_025C_1v80  230    0.960     1.144         1.056  0.082         0.291
lane_clk0  shift  ff_n40C_1v95  230    0.648     0.768         0.710  0.052         0.207
lane_clk1  func   ss_100C_1v60  230    1.853     2.337         2.007  0.290         0.509
lane_clk1  func   tt_025C_1v80  230    1.026     1.287         1.112  0.153         0.304
lane_clk1  func   ff_n40C_1v95  230    0.686     0.859         0.745  0.101         0.217
lane_clk1  shift  ss_100C_1v60  230    1.853     2.337         2.007  0.290         0.509
lane_clk1  shift  tt_025C_1v80  230    1.026     1.287         1.112  0.153         0.304
lane_clk1  shift  ff_n40C_1v95  230    0.686     0.859         0.745  0.101         0.217
lane_clk2  func   ss_100C_1v60  230    1.818     2.323         1.992  0.314         0.530
lane_clk2  func   tt_025C_1v80  230    1.000     1.276         1.103  0.170         0.318
lane_clk2  func   ff_n40C_1v95  230    0.671     0.854         0.741  0.113         0.226
lane_clk2  shift  ss_100C_1v60  230    1.818     2.323         1.992  0.314         0.530
lane_clk2  shift  tt_025C_1v80  230    1.000     1.276         1.103  0.170         0.318
lane_clk2  shift  ff_n40C_1v95  230    0.671     0.854         0.741  0.113         0.226
lane_clk3  func   ss_100C_1v60  230    1.626     2.046         1.851  0.249         0.504
lane_clk3  func   tt_025C_1v80  230    0.919     1.134         1.030  0.118         0.305
lane_clk3  func   ff_n40C_1v95  230    0.623     0.763         0.694  0.075         0.217
lane_clk3  shift  ss_100C_1v60  230    1.626     2.046         1.851  0.249         0.504
lane_clk3  shift  tt_025C_1v80  230    0.919     1.134         1.030  0.118         0.305
lane_clk3  shift  ff_n40C_1v95  230    0.623     0.763         0.694  0.075         0.217
reg_clk    func   ss_100C_1v60  1368   2.324     3.817         2.835  1.248         0.616
reg_clk    func   tt_025C_1v80  1368   1.300     2.092         1.576  0.655         0.363
reg_clk    func   ff_n40C_1v95  1368   0.874     1.369         1.049  0.402         0.257
reg_clk    shift  ss_100C_1v60  1368   2.324     3.817         2.835  1.248         0.616
reg_clk    shift  tt_025C_1v80  1368   1.300     2.092         1.576  0.655         0.363
reg_clk    shift  ff_n40C_1v95  1368   0.874     1.369         1.049  0.402         0.257
=========  =====  ============  =====  ========  ============  =====  ============  ============

Balance figure
--------------

The LDPC decoder and the grant block balance their trees to the mean core_clk
insertion delay in functional mode, and the core_clk port budgets count from it.

============  =============================
Corner        Mean core_clk insertion delay
============  =============================
ss_100C_1v60  3.322
tt_025C_1v80  1.857
ff_n40C_1v95  1.238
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
lane0 wr_ptr_gray  func   0.965     0.507     0.334     0.388      0.221      0.155
lane0 wr_ptr_gray  shift  0.965     0.507     0.334     0.388      0.221      0.155
lane0 rd_ptr_gray  func   0.958     0.499     0.331     0.434      0.257      0.180
lane0 rd_ptr_gray  shift  0.958     0.499     0.331     0.434      0.257      0.180
lane1 wr_ptr_gray  func   0.933     0.486     0.321     0.388      0.217      0.151
lane1 wr_ptr_gray  shift  0.933     0.486     0.321     0.388      0.217      0.151
lane1 rd_ptr_gray  func   1.261     0.632     0.399     0.704      0.375      0.249
lane1 rd_ptr_gray  shift  1.261     0.632     0.399     0.704      0.375      0.249
lane2 wr_ptr_gray  func   0.955     0.502     0.331     0.407      0.229      0.160
lane2 wr_ptr_gray  shift  0.955     0.502     0.331     0.407      0.229      0.160
lane2 rd_ptr_gray  func   1.315     0.670     0.422     0.961      0.522      0.340
lane2 rd_ptr_gray  shift  1.315     0.670     0.422     0.961      0.522      0.340
lane3 wr_ptr_gray  func   0.914     0.466     0.303     0.388      0.212      0.146
lane3 wr_ptr_gray  shift  0.914     0.466     0.303     0.388      0.212      0.146
lane3 rd_ptr_gray  func   1.244     0.620     0.391     0.830      0.437      0.294
lane3 rd_ptr_gray  shift  1.244     0.620     0.391     0.830      0.437      0.294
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
0     func   0.289    0.148    0.091
0     shift  0.289    0.148    0.091
1     func   0.283    0.145    0.087
1     shift  0.283    0.145    0.087
2     func   0.282    0.145    0.089
2     shift  0.282    0.145    0.089
3     func   0.276    0.142    0.087
3     shift  0.276    0.142    0.087
4     func   0.284    0.147    0.091
4     shift  0.284    0.147    0.091
5     func   0.292    0.150    0.092
5     shift  0.292    0.150    0.092
6     func   0.282    0.144    0.087
6     shift  0.282    0.144    0.087
7     func   0.277    0.142    0.087
7     shift  0.277    0.142    0.087
8     func   0.282    0.143    0.086
8     shift  0.282    0.143    0.086
9     func   0.262    0.136    0.084
9     shift  0.262    0.136    0.084
====  =====  =======  =======  =======
