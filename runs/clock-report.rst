Clock report
============

Written by scripts/clock_report.py under ``make clock-report`` on the layout of
run eco-1, from the final netlist with sign-off's extracted parasitics (max RC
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
core_clk   func   ss_100C_1v60  7358   4.429     6.967 (fail)  5.140  2.072 (fail)  3.735 (fail)
core_clk   func   tt_025C_1v80  7358   2.482     4.104 (fail)  2.840  1.361 (fail)  2.659 (fail)
core_clk   func   ff_n40C_1v95  7358   1.596     2.708         1.822  0.944 (fail)  1.895 (fail)
core_clk   shift  ss_100C_1v60  7358   4.429     6.967 (fail)  5.140  2.072 (fail)  3.735 (fail)
core_clk   shift  tt_025C_1v80  7358   2.482     4.104 (fail)  2.840  1.361 (fail)  2.659 (fail)
core_clk   shift  ff_n40C_1v95  7358   1.596     2.708         1.822  0.944 (fail)  1.895 (fail)
lane_clk0  func   ss_100C_1v60  230    2.824     3.721         3.318  0.600 (fail)  1.674 (fail)
lane_clk0  func   tt_025C_1v80  230    1.592     2.072         1.855  0.313         1.168 (fail)
lane_clk0  func   ff_n40C_1v95  230    1.024     1.328         1.190  0.196         0.826 (fail)
lane_clk0  shift  ss_100C_1v60  230    2.824     3.721         3.318  0.600 (fail)  1.674 (fail)
lane_clk0  shift  tt_025C_1v80  230    1.592     2.072         1.855  0.313         1.168 (fail)
lane_clk0  shift  ff_n40C_1v95  230    1.024     1.328         1.190  0.196         0.826 (fail)
lane_clk1  func   ss_100C_1v60  230    3.894     4.559         4.242  0.256         2.904 (fail)
lane_clk1  func   tt_025C_1v80  230    2.244     2.629         2.445  0.148         2.033 (fail)
lane_clk1  func   ff_n40C_1v95  230    1.421     1.664         1.547  0.094         1.450 (fail)
lane_clk1  shift  ss_100C_1v60  230    3.894     4.559         4.242  0.256         2.904 (fail)
lane_clk1  shift  tt_025C_1v80  230    2.244     2.629         2.445  0.148         2.033 (fail)
lane_clk1  shift  ff_n40C_1v95  230    1.421     1.664         1.547  0.094         1.450 (fail)
lane_clk2  func   ss_100C_1v60  230    3.113     3.889         3.538  0.448         1.923 (fail)
lane_clk2  func   tt_025C_1v80  230    1.759     2.196         1.996  0.252         1.329 (fail)
lane_clk2  func   ff_n40C_1v95  230    1.124     1.410         1.279  0.167         0.936 (fail)
lane_clk2  shift  ss_100C_1v60  230    3.113     3.889         3.538  0.448         1.923 (fail)
lane_clk2  shift  tt_025C_1v80  230    1.759     2.196         1.996  0.252         1.329 (fail)
lane_clk2  shift  ff_n40C_1v95  230    1.124     1.410         1.279  0.167         0.936 (fail)
lane_clk3  func   ss_100C_1v60  230    3.470     4.324         3.952  0.489         2.341 (fail)
lane_clk3  func   tt_025C_1v80  230    1.976     2.437         2.234  0.254         1.625 (fail)
lane_clk3  func   ff_n40C_1v95  230    1.250     1.534         1.410  0.152         1.140 (fail)
lane_clk3  shift  ss_100C_1v60  230    3.470     4.324         3.952  0.489         2.341 (fail)
lane_clk3  shift  tt_025C_1v80  230    1.976     2.437         2.234  0.254         1.625 (fail)
lane_clk3  shift  ff_n40C_1v95  230    1.250     1.534         1.410  0.152         1.140 (fail)
reg_clk    func   ss_100C_1v60  1368   2.788     3.845         3.247  0.763         0.823 (fail)
reg_clk    func   tt_025C_1v80  1368   1.564     2.142         1.816  0.414         0.539
reg_clk    func   ff_n40C_1v95  1368   1.031     1.394         1.193  0.254         0.390
reg_clk    shift  ss_100C_1v60  1368   2.788     3.845         3.247  0.763         0.823 (fail)
reg_clk    shift  tt_025C_1v80  1368   1.564     2.142         1.816  0.414         0.539
reg_clk    shift  ff_n40C_1v95  1368   1.031     1.394         1.193  0.254         0.390
=========  =====  ============  =====  ========  ============  =====  ============  ============

Balance figure
--------------

The LDPC decoder and the grant block balance their trees to the mean core_clk
insertion delay in functional mode, and the core_clk port budgets count from it.

============  =============================
Corner        Mean core_clk insertion delay
============  =============================
ss_100C_1v60  5.140
tt_025C_1v80  2.840
ff_n40C_1v95  1.822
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
lane0 wr_ptr_gray  func   0.913     0.468     0.306     0.496      0.273      0.180
lane0 wr_ptr_gray  shift  0.913     0.468     0.306     0.496      0.273      0.180
lane0 rd_ptr_gray  func   1.073     0.510     0.305     0.730      0.366      0.225
lane0 rd_ptr_gray  shift  1.073     0.510     0.305     0.730      0.366      0.225
lane1 wr_ptr_gray  func   0.919     0.468     0.304     0.627      0.349      0.225
lane1 wr_ptr_gray  shift  0.919     0.468     0.304     0.627      0.349      0.225
lane1 rd_ptr_gray  func   1.061     0.524     0.320     0.757      0.411      0.266
lane1 rd_ptr_gray  shift  1.061     0.524     0.320     0.757      0.411      0.266
lane2 wr_ptr_gray  func   0.934     0.482     0.315     0.534      0.298      0.197
lane2 wr_ptr_gray  shift  0.934     0.482     0.315     0.534      0.298      0.197
lane2 rd_ptr_gray  func   1.081     0.553     0.346     0.915      0.505      0.331
lane2 rd_ptr_gray  shift  1.081     0.553     0.346     0.915      0.505      0.331
lane3 wr_ptr_gray  func   0.930     0.478     0.312     0.582      0.324      0.211
lane3 wr_ptr_gray  shift  0.930     0.478     0.312     0.582      0.324      0.211
lane3 rd_ptr_gray  func   1.289     0.626     0.383     0.887      0.467      0.303
lane3 rd_ptr_gray  shift  1.289     0.626     0.383     0.887      0.467      0.303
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
0     func   0.291    0.147    0.087
0     shift  0.291    0.147    0.087
1     func   0.280    0.143    0.087
1     shift  0.280    0.143    0.087
2     func   0.288    0.145    0.087
2     shift  0.288    0.145    0.087
3     func   0.286    0.145    0.088
3     shift  0.286    0.145    0.088
4     func   0.281    0.144    0.088
4     shift  0.281    0.144    0.088
5     func   0.280    0.143    0.087
5     shift  0.280    0.143    0.087
6     func   0.292    0.148    0.090
6     shift  0.292    0.148    0.090
7     func   0.317    0.163    0.100
7     shift  0.317    0.163    0.100
8     func   0.289    0.147    0.090
8     shift  0.289    0.147    0.090
9     func   0.304    0.153    0.092
9     shift  0.304    0.153    0.092
====  =====  =======  =======  =======
