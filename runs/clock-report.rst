Clock report
============

Written by scripts/clock_report.py under ``make clock-report`` on the layout of
run route-14, from the final netlist with sign-off's extracted parasitics (max
RC at ss, nominal at tt, min RC at ff) and the constraints of each mode. Times
are in ns with 5% OCV, and 10% on the SRAMs, whose typical-only timing view
makes every figure that involves a macro clock pin an estimate.

4 figures are outside their limits, marked (fail) below. Every figure was read.

Insertion delay and skew
------------------------

Each flop and macro clock pin of a clock is a sink. Earliest and latest are the
extremes of the early and late arrivals, the mean takes each sink midway between
the two, and skew is the larger spread of the late or the early arrivals. Slew is the
worst over every pin of the tree. The limits are 3.0 ns of insertion delay on core_clk,
a skew of 0.6 ns on core_clk and 0.5 ns on each lane clock, and the SDC's 0.75 ns of
slew on every clock.

=========  =====  ============  =====  ========  ============  =====  ============  =====
Clock      Mode   Corner        Sinks  Earliest  Latest        Mean   Skew          Slew
=========  =====  ============  =====  ========  ============  =====  ============  =====
core_clk   func   ss_100C_1v60  7376   2.775     3.997 (fail)  3.458  0.930 (fail)  0.727
core_clk   func   tt_025C_1v80  7376   1.574     2.235         1.933  0.495         0.480
core_clk   func   ff_n40C_1v95  7376   1.066     1.484         1.291  0.306         0.334
core_clk   shift  ss_100C_1v60  7376   2.775     3.997 (fail)  3.458  0.930 (fail)  0.727
core_clk   shift  tt_025C_1v80  7376   1.574     2.235         1.933  0.495         0.480
core_clk   shift  ff_n40C_1v95  7376   1.066     1.484         1.291  0.306         0.334
lane_clk0  func   ss_100C_1v60  230    1.716     2.105         1.925  0.209         0.489
lane_clk0  func   tt_025C_1v80  230    0.970     1.170         1.075  0.098         0.294
lane_clk0  func   ff_n40C_1v95  230    0.654     0.784         0.722  0.061         0.210
lane_clk0  shift  ss_100C_1v60  230    1.716     2.105         1.925  0.209         0.489
lane_clk0  shift  tt_025C_1v80  230    0.970     1.170         1.075  0.098         0.294
lane_clk0  shift  ff_n40C_1v95  230    0.654     0.784         0.722  0.061         0.210
lane_clk1  func   ss_100C_1v60  230    1.672     2.094         1.888  0.246         0.562
lane_clk1  func   tt_025C_1v80  230    0.940     1.158         1.047  0.119         0.336
lane_clk1  func   ff_n40C_1v95  230    0.634     0.779         0.704  0.078         0.239
lane_clk1  shift  ss_100C_1v60  230    1.672     2.094         1.888  0.246         0.562
lane_clk1  shift  tt_025C_1v80  230    0.940     1.158         1.047  0.119         0.336
lane_clk1  shift  ff_n40C_1v95  230    0.634     0.779         0.704  0.078         0.239
lane_clk2  func   ss_100C_1v60  230    1.659     2.043         1.869  0.209         0.469
lane_clk2  func   tt_025C_1v80  230    0.937     1.132         1.041  0.096         0.282
lane_clk2  func   ff_n40C_1v95  230    0.633     0.761         0.701  0.062         0.201
lane_clk2  shift  ss_100C_1v60  230    1.659     2.043         1.869  0.209         0.469
lane_clk2  shift  tt_025C_1v80  230    0.937     1.132         1.041  0.096         0.282
lane_clk2  shift  ff_n40C_1v95  230    0.633     0.761         0.701  0.062         0.201
lane_clk3  func   ss_100C_1v60  230    1.757     2.242         1.925  0.300         0.521
lane_clk3  func   tt_025C_1v80  230    0.967     1.231         1.067  0.163         0.314
lane_clk3  func   ff_n40C_1v95  230    0.651     0.827         0.720  0.108         0.222
lane_clk3  shift  ss_100C_1v60  230    1.757     2.242         1.925  0.300         0.521
lane_clk3  shift  tt_025C_1v80  230    0.967     1.231         1.067  0.163         0.314
lane_clk3  shift  ff_n40C_1v95  230    0.651     0.827         0.720  0.108         0.222
reg_clk    func   ss_100C_1v60  1386   2.302     3.164         2.636  0.620         0.512
reg_clk    func   tt_025C_1v80  1386   1.275     1.768         1.469  0.359         0.325
reg_clk    func   ff_n40C_1v95  1386   0.855     1.175         0.980  0.230         0.233
reg_clk    shift  ss_100C_1v60  1386   2.302     3.164         2.636  0.620         0.512
reg_clk    shift  tt_025C_1v80  1386   1.275     1.768         1.469  0.359         0.325
reg_clk    shift  ff_n40C_1v95  1386   0.855     1.175         0.980  0.230         0.233
=========  =====  ============  =====  ========  ============  =====  ============  =====

Balance figure
--------------

The LDPC decoder and the grant block balance their trees to the mean core_clk
insertion delay in functional mode, and the core_clk port budgets count from it.

============  =============================
Corner        Mean core_clk insertion delay
============  =============================
ss_100C_1v60  3.458
tt_025C_1v80  1.933
ff_n40C_1v95  1.291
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
lane0 wr_ptr_gray  func   0.965     0.509     0.336     0.367      0.215      0.153
lane0 wr_ptr_gray  shift  0.965     0.509     0.336     0.367      0.215      0.153
lane0 rd_ptr_gray  func   1.050     0.549     0.357     0.497      0.296      0.208
lane0 rd_ptr_gray  shift  1.050     0.549     0.357     0.497      0.296      0.208
lane1 wr_ptr_gray  func   0.952     0.499     0.329     0.381      0.215      0.152
lane1 wr_ptr_gray  shift  0.952     0.499     0.329     0.381      0.215      0.152
lane1 rd_ptr_gray  func   1.236     0.610     0.385     0.703      0.363      0.242
lane1 rd_ptr_gray  shift  1.236     0.610     0.385     0.703      0.363      0.242
lane2 wr_ptr_gray  func   0.928     0.482     0.317     0.340      0.192      0.137
lane2 wr_ptr_gray  shift  0.928     0.482     0.317     0.340      0.192      0.137
lane2 rd_ptr_gray  func   1.279     0.655     0.414     0.690      0.394      0.265
lane2 rd_ptr_gray  shift  1.279     0.655     0.414     0.690      0.394      0.265
lane3 wr_ptr_gray  func   0.921     0.472     0.309     0.402      0.220      0.151
lane3 wr_ptr_gray  shift  0.921     0.472     0.309     0.402      0.220      0.151
lane3 rd_ptr_gray  func   1.000     0.500     0.325     0.544      0.307      0.214
lane3 rd_ptr_gray  shift  1.000     0.500     0.325     0.544      0.307      0.214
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
0     func   0.278    0.143    0.088
0     shift  0.278    0.143    0.088
1     func   0.294    0.150    0.091
1     shift  0.294    0.150    0.091
2     func   0.411    0.221    0.141
2     shift  0.411    0.221    0.141
3     func   0.284    0.145    0.088
3     shift  0.284    0.145    0.088
4     func   0.281    0.146    0.090
4     shift  0.281    0.146    0.090
5     func   0.282    0.145    0.089
5     shift  0.282    0.145    0.089
6     func   0.290    0.147    0.089
6     shift  0.290    0.147    0.089
7     func   0.274    0.141    0.086
7     shift  0.274    0.141    0.086
8     func   0.280    0.143    0.087
8     shift  0.280    0.143    0.087
9     func   0.264    0.137    0.084
9     shift  0.264    0.137    0.084
====  =====  =======  =======  =======
