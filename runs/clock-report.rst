Clock report
============

Written by scripts/clock_report.py under ``make clock-report`` on the layout of
run eco-9s, from the final netlist with sign-off's extracted parasitics (max RC
at ss, nominal at tt, min RC at ff) and the constraints of each mode. Times are
in ns with 5% OCV, and 10% on the SRAMs, whose typical-only timing view makes
every figure that involves a macro clock pin an estimate.

24 figures are outside their limits, marked (fail) below. Every figure was read.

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
core_clk   func   ss_100C_1v60  7354   4.346     6.805 (fail)  5.073  2.002 (fail)  1.778 (fail)
core_clk   func   tt_025C_1v80  7354   2.400     3.783 (fail)  2.799  1.131 (fail)  1.210 (fail)
core_clk   func   ff_n40C_1v95  7354   1.525     2.394         1.778  0.708 (fail)  0.843 (fail)
core_clk   shift  ss_100C_1v60  7354   4.346     6.805 (fail)  5.073  2.002 (fail)  1.778 (fail)
core_clk   shift  tt_025C_1v80  7354   2.400     3.783 (fail)  2.799  1.131 (fail)  1.210 (fail)
core_clk   shift  ff_n40C_1v95  7354   1.525     2.394         1.778  0.708 (fail)  0.843 (fail)
lane_clk0  func   ss_100C_1v60  230    2.088     2.601         2.372  0.294         0.762 (fail)
lane_clk0  func   tt_025C_1v80  230    1.168     1.455         1.326  0.164         0.456
lane_clk0  func   ff_n40C_1v95  230    0.774     0.972         0.884  0.116         0.329
lane_clk0  shift  ss_100C_1v60  230    2.088     2.601         2.372  0.294         0.762 (fail)
lane_clk0  shift  tt_025C_1v80  230    1.168     1.455         1.326  0.164         0.456
lane_clk0  shift  ff_n40C_1v95  230    0.774     0.972         0.884  0.116         0.329
lane_clk1  func   ss_100C_1v60  230    2.132     2.686         2.407  0.330         0.882 (fail)
lane_clk1  func   tt_025C_1v80  230    1.191     1.497         1.344  0.181         0.515
lane_clk1  func   ff_n40C_1v95  230    0.788     0.999         0.894  0.128         0.368
lane_clk1  shift  ss_100C_1v60  230    2.132     2.686         2.407  0.330         0.882 (fail)
lane_clk1  shift  tt_025C_1v80  230    1.191     1.497         1.344  0.181         0.515
lane_clk1  shift  ff_n40C_1v95  230    0.788     0.999         0.894  0.128         0.368
lane_clk2  func   ss_100C_1v60  230    2.144     2.555         2.348  0.186         0.870 (fail)
lane_clk2  func   tt_025C_1v80  230    1.199     1.434         1.316  0.109         0.514
lane_clk2  func   ff_n40C_1v95  230    0.793     0.958         0.876  0.081         0.367
lane_clk2  shift  ss_100C_1v60  230    2.144     2.555         2.348  0.186         0.870 (fail)
lane_clk2  shift  tt_025C_1v80  230    1.199     1.434         1.316  0.109         0.514
lane_clk2  shift  ff_n40C_1v95  230    0.793     0.958         0.876  0.081         0.367
lane_clk3  func   ss_100C_1v60  230    1.796     2.266         2.018  0.281         0.792 (fail)
lane_clk3  func   tt_025C_1v80  230    1.014     1.274         1.135  0.153         0.470
lane_clk3  func   ff_n40C_1v95  230    0.676     0.854         0.761  0.107         0.337
lane_clk3  shift  ss_100C_1v60  230    1.796     2.266         2.018  0.281         0.792 (fail)
lane_clk3  shift  tt_025C_1v80  230    1.014     1.274         1.135  0.153         0.470
lane_clk3  shift  ff_n40C_1v95  230    0.676     0.854         0.761  0.107         0.337
reg_clk    func   ss_100C_1v60  1368   2.541     3.871         3.018  1.063         0.565
reg_clk    func   tt_025C_1v80  1368   1.417     2.135         1.676  0.569         0.331
reg_clk    func   ff_n40C_1v95  1368   0.941     1.395         1.105  0.355         0.244
reg_clk    shift  ss_100C_1v60  1368   2.541     3.871         3.018  1.063         0.565
reg_clk    shift  tt_025C_1v80  1368   1.417     2.135         1.676  0.569         0.331
reg_clk    shift  ff_n40C_1v95  1368   0.941     1.395         1.105  0.355         0.244
=========  =====  ============  =====  ========  ============  =====  ============  ============

Balance figure
--------------

The LDPC decoder and the grant block balance their trees to the mean core_clk
insertion delay in functional mode, and the core_clk port budgets count from it.

============  =============================
Corner        Mean core_clk insertion delay
============  =============================
ss_100C_1v60  5.073
tt_025C_1v80  2.799
ff_n40C_1v95  1.778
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
lane0 wr_ptr_gray  func   0.938     0.479     0.311     0.427      0.233      0.157
lane0 wr_ptr_gray  shift  0.938     0.479     0.311     0.427      0.233      0.157
lane0 rd_ptr_gray  func   1.097     0.568     0.364     0.742      0.418      0.277
lane0 rd_ptr_gray  shift  1.097     0.568     0.364     0.742      0.418      0.277
lane1 wr_ptr_gray  func   0.914     0.466     0.304     0.400      0.215      0.146
lane1 wr_ptr_gray  shift  0.914     0.466     0.304     0.400      0.215      0.146
lane1 rd_ptr_gray  func   0.993     0.501     0.324     0.790      0.434      0.288
lane1 rd_ptr_gray  shift  0.993     0.501     0.324     0.790      0.434      0.288
lane2 wr_ptr_gray  func   0.934     0.481     0.313     0.440      0.243      0.162
lane2 wr_ptr_gray  shift  0.934     0.481     0.313     0.440      0.243      0.162
lane2 rd_ptr_gray  func   1.220     0.619     0.382     0.797      0.448      0.296
lane2 rd_ptr_gray  shift  1.220     0.619     0.382     0.797      0.448      0.296
lane3 wr_ptr_gray  func   0.882     0.444     0.290     0.348      0.184      0.125
lane3 wr_ptr_gray  shift  0.882     0.444     0.290     0.348      0.184      0.125
lane3 rd_ptr_gray  func   1.096     0.552     0.343     0.652      0.366      0.243
lane3 rd_ptr_gray  shift  1.096     0.552     0.343     0.652      0.366      0.243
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
0     func   0.995    0.530    0.302
0     shift  0.995    0.530    0.302
1     func   0.282    0.144    0.088
1     shift  0.282    0.144    0.088
2     func   0.278    0.141    0.085
2     shift  0.278    0.141    0.085
3     func   0.304    0.156    0.096
3     shift  0.304    0.156    0.096
4     func   0.281    0.144    0.088
4     shift  0.281    0.144    0.088
5     func   0.290    0.149    0.091
5     shift  0.290    0.149    0.091
6     func   0.284    0.145    0.088
6     shift  0.284    0.145    0.088
7     func   0.299    0.151    0.090
7     shift  0.299    0.151    0.090
8     func   0.309    0.156    0.092
8     shift  0.309    0.156    0.092
9     func   0.324    0.167    0.101
9     shift  0.324    0.167    0.101
====  =====  =======  =======  =======
