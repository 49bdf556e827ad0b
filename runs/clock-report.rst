Clock report
============

Written by scripts/clock_report.py under ``make clock-report`` on the layout of
run route-15, from the final netlist with sign-off's extracted parasitics (max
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
core_clk   func   ss_100C_1v60  7377   2.392     3.933 (fail)  3.435  1.289 (fail)  0.961 (fail)
core_clk   func   tt_025C_1v80  7377   1.358     2.212         1.920  0.710 (fail)  0.656
core_clk   func   ff_n40C_1v95  7377   0.912     1.461         1.278  0.454         0.485
core_clk   shift  ss_100C_1v60  7377   2.392     3.933 (fail)  3.435  1.289 (fail)  0.961 (fail)
core_clk   shift  tt_025C_1v80  7377   1.358     2.212         1.920  0.710 (fail)  0.656
core_clk   shift  ff_n40C_1v95  7377   0.912     1.461         1.278  0.454         0.485
lane_clk0  func   ss_100C_1v60  230    1.706     2.131         1.942  0.245         0.498
lane_clk0  func   tt_025C_1v80  230    0.965     1.184         1.084  0.118         0.300
lane_clk0  func   ff_n40C_1v95  230    0.650     0.794         0.727  0.075         0.214
lane_clk0  shift  ss_100C_1v60  230    1.706     2.131         1.942  0.245         0.498
lane_clk0  shift  tt_025C_1v80  230    0.965     1.184         1.084  0.118         0.300
lane_clk0  shift  ff_n40C_1v95  230    0.650     0.794         0.727  0.075         0.214
lane_clk1  func   ss_100C_1v60  230    1.636     2.099         1.883  0.290         0.534
lane_clk1  func   tt_025C_1v80  230    0.923     1.163         1.048  0.143         0.319
lane_clk1  func   ff_n40C_1v95  230    0.623     0.782         0.705  0.094         0.226
lane_clk1  shift  ss_100C_1v60  230    1.636     2.099         1.883  0.290         0.534
lane_clk1  shift  tt_025C_1v80  230    0.923     1.163         1.048  0.143         0.319
lane_clk1  shift  ff_n40C_1v95  230    0.623     0.782         0.705  0.094         0.226
lane_clk2  func   ss_100C_1v60  230    1.610     2.057         1.859  0.278         0.497
lane_clk2  func   tt_025C_1v80  230    0.911     1.144         1.036  0.137         0.301
lane_clk2  func   ff_n40C_1v95  230    0.616     0.771         0.699  0.090         0.214
lane_clk2  shift  ss_100C_1v60  230    1.610     2.057         1.859  0.278         0.497
lane_clk2  shift  tt_025C_1v80  230    0.911     1.144         1.036  0.137         0.301
lane_clk2  shift  ff_n40C_1v95  230    0.616     0.771         0.699  0.090         0.214
lane_clk3  func   ss_100C_1v60  230    1.662     2.082         1.898  0.245         0.495
lane_clk3  func   tt_025C_1v80  230    0.937     1.153         1.055  0.118         0.297
lane_clk3  func   ff_n40C_1v95  230    0.632     0.775         0.710  0.076         0.211
lane_clk3  shift  ss_100C_1v60  230    1.662     2.082         1.898  0.245         0.495
lane_clk3  shift  tt_025C_1v80  230    0.937     1.153         1.055  0.118         0.297
lane_clk3  shift  ff_n40C_1v95  230    0.632     0.775         0.710  0.076         0.211
reg_clk    func   ss_100C_1v60  1386   2.236     3.206         2.862  0.735         0.351
reg_clk    func   tt_025C_1v80  1386   1.269     1.809         1.608  0.406         0.222
reg_clk    func   ff_n40C_1v95  1386   0.847     1.200         1.067  0.265         0.159
reg_clk    shift  ss_100C_1v60  1386   2.236     3.206         2.862  0.735         0.351
reg_clk    shift  tt_025C_1v80  1386   1.269     1.809         1.608  0.406         0.222
reg_clk    shift  ff_n40C_1v95  1386   0.847     1.200         1.067  0.265         0.159
=========  =====  ============  =====  ========  ============  =====  ============  ============

Balance figure
--------------

The LDPC decoder and the grant block balance their trees to the mean core_clk
insertion delay in functional mode, and the core_clk port budgets count from it.

============  =============================
Corner        Mean core_clk insertion delay
============  =============================
ss_100C_1v60  3.435
tt_025C_1v80  1.920
ff_n40C_1v95  1.278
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
lane0 wr_ptr_gray  func   0.978     0.517     0.341     0.424      0.241      0.169
lane0 wr_ptr_gray  shift  0.978     0.517     0.341     0.424      0.241      0.169
lane0 rd_ptr_gray  func   1.473     0.766     0.490     1.243      0.667      0.433
lane0 rd_ptr_gray  shift  1.473     0.766     0.490     1.243      0.667      0.433
lane1 wr_ptr_gray  func   0.959     0.501     0.329     0.404      0.227      0.156
lane1 wr_ptr_gray  shift  0.959     0.501     0.329     0.404      0.227      0.156
lane1 rd_ptr_gray  func   1.331     0.678     0.429     0.828      0.444      0.292
lane1 rd_ptr_gray  shift  1.331     0.678     0.429     0.828      0.444      0.292
lane2 wr_ptr_gray  func   0.971     0.508     0.333     0.416      0.234      0.161
lane2 wr_ptr_gray  shift  0.971     0.508     0.333     0.416      0.234      0.161
lane2 rd_ptr_gray  func   1.002     0.507     0.323     0.577      0.317      0.215
lane2 rd_ptr_gray  shift  1.002     0.507     0.323     0.577      0.317      0.215
lane3 wr_ptr_gray  func   0.911     0.467     0.306     0.324      0.176      0.124
lane3 wr_ptr_gray  shift  0.911     0.467     0.306     0.324      0.176      0.124
lane3 rd_ptr_gray  func   1.290     0.666     0.425     0.790      0.434      0.290
lane3 rd_ptr_gray  shift  1.290     0.666     0.425     0.790      0.434      0.290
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
0     func   0.287    0.148    0.091
0     shift  0.287    0.148    0.091
1     func   0.295    0.150    0.091
1     shift  0.295    0.150    0.091
2     func   0.399    0.210    0.133
2     shift  0.399    0.210    0.133
3     func   0.285    0.146    0.088
3     shift  0.285    0.146    0.088
4     func   0.284    0.146    0.090
4     shift  0.284    0.146    0.090
5     func   0.284    0.146    0.089
5     shift  0.284    0.146    0.089
6     func   0.282    0.144    0.087
6     shift  0.282    0.144    0.087
7     func   0.276    0.142    0.087
7     shift  0.276    0.142    0.087
8     func   0.284    0.144    0.087
8     shift  0.284    0.144    0.087
9     func   0.266    0.138    0.085
9     shift  0.266    0.138    0.085
====  =====  =======  =======  =======
