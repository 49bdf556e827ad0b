Clock report
============

Written by scripts/clock_report.py under ``make clock-report`` on the layout of
run eco-6, from the final netlist with sign-off's extracted parasitics (max RC
at ss, nominal at tt, min RC at ff) and the constraints of each mode. Times are
in ns with 5% OCV, and 10% on the SRAMs, whose typical-only timing view makes
every figure that involves a macro clock pin an estimate.

40 figures are outside their limits, marked (fail) below. Every figure was read.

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
core_clk   func   ss_100C_1v60  7358   4.435     6.467 (fail)  5.147  1.565 (fail)  1.443 (fail)
core_clk   func   tt_025C_1v80  7358   2.484     3.626 (fail)  2.842  0.881 (fail)  0.985 (fail)
core_clk   func   ff_n40C_1v95  7358   1.595     2.345         1.823  0.582         0.688
core_clk   shift  ss_100C_1v60  7358   4.435     6.467 (fail)  5.147  1.565 (fail)  1.443 (fail)
core_clk   shift  tt_025C_1v80  7358   2.484     3.626 (fail)  2.842  0.881 (fail)  0.985 (fail)
core_clk   shift  ff_n40C_1v95  7358   1.595     2.345         1.823  0.582         0.688
lane_clk0  func   ss_100C_1v60  230    2.786     3.681         3.280  0.602 (fail)  1.631 (fail)
lane_clk0  func   tt_025C_1v80  230    1.568     2.047         1.831  0.315         1.130 (fail)
lane_clk0  func   ff_n40C_1v95  230    1.010     1.314         1.176  0.198         0.799 (fail)
lane_clk0  shift  ss_100C_1v60  230    2.786     3.681         3.280  0.602 (fail)  1.631 (fail)
lane_clk0  shift  tt_025C_1v80  230    1.568     2.047         1.831  0.315         1.130 (fail)
lane_clk0  shift  ff_n40C_1v95  230    1.010     1.314         1.176  0.198         0.799 (fail)
lane_clk1  func   ss_100C_1v60  230    3.758     4.407         4.101  0.254         2.736 (fail)
lane_clk1  func   tt_025C_1v80  230    2.159     2.534         2.356  0.147         1.912 (fail)
lane_clk1  func   ff_n40C_1v95  230    1.369     1.609         1.494  0.095         1.357 (fail)
lane_clk1  shift  ss_100C_1v60  230    3.758     4.407         4.101  0.254         2.736 (fail)
lane_clk1  shift  tt_025C_1v80  230    2.159     2.534         2.356  0.147         1.912 (fail)
lane_clk1  shift  ff_n40C_1v95  230    1.369     1.609         1.494  0.095         1.357 (fail)
lane_clk2  func   ss_100C_1v60  230    3.788     4.656         4.258  0.470         3.013 (fail)
lane_clk2  func   tt_025C_1v80  230    2.224     2.727         2.497  0.269         2.178 (fail)
lane_clk2  func   ff_n40C_1v95  230    1.417     1.735         1.588  0.169         1.584 (fail)
lane_clk2  shift  ss_100C_1v60  230    3.788     4.656         4.258  0.470         3.013 (fail)
lane_clk2  shift  tt_025C_1v80  230    2.224     2.727         2.497  0.269         2.178 (fail)
lane_clk2  shift  ff_n40C_1v95  230    1.417     1.735         1.588  0.169         1.584 (fail)
lane_clk3  func   ss_100C_1v60  230    3.438     4.291         3.921  0.491         2.309 (fail)
lane_clk3  func   tt_025C_1v80  230    1.956     2.416         2.214  0.255         1.599 (fail)
lane_clk3  func   ff_n40C_1v95  230    1.238     1.522         1.398  0.153         1.119 (fail)
lane_clk3  shift  ss_100C_1v60  230    3.438     4.291         3.921  0.491         2.309 (fail)
lane_clk3  shift  tt_025C_1v80  230    1.956     2.416         2.214  0.255         1.599 (fail)
lane_clk3  shift  ff_n40C_1v95  230    1.238     1.522         1.398  0.153         1.119 (fail)
reg_clk    func   ss_100C_1v60  1368   2.755     3.816         3.209  0.770         0.793 (fail)
reg_clk    func   tt_025C_1v80  1368   1.551     2.128         1.798  0.414         0.522
reg_clk    func   ff_n40C_1v95  1368   1.023     1.384         1.182  0.253         0.379
reg_clk    shift  ss_100C_1v60  1368   2.755     3.816         3.209  0.770         0.793 (fail)
reg_clk    shift  tt_025C_1v80  1368   1.551     2.128         1.798  0.414         0.522
reg_clk    shift  ff_n40C_1v95  1368   1.023     1.384         1.182  0.253         0.379
=========  =====  ============  =====  ========  ============  =====  ============  ============

Balance figure
--------------

The LDPC decoder and the grant block balance their trees to the mean core_clk
insertion delay in functional mode, and the core_clk port budgets count from it.

============  =============================
Corner        Mean core_clk insertion delay
============  =============================
ss_100C_1v60  5.147
tt_025C_1v80  2.842
ff_n40C_1v95  1.823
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
lane0 wr_ptr_gray  func   0.905     0.462     0.302     0.483      0.264      0.174
lane0 wr_ptr_gray  shift  0.905     0.462     0.302     0.483      0.264      0.174
lane0 rd_ptr_gray  func   1.073     0.510     0.305     0.731      0.366      0.224
lane0 rd_ptr_gray  shift  1.073     0.510     0.305     0.731      0.366      0.224
lane1 wr_ptr_gray  func   0.915     0.465     0.302     0.609      0.336      0.218
lane1 wr_ptr_gray  shift  0.915     0.465     0.302     0.609      0.336      0.218
lane1 rd_ptr_gray  func   1.061     0.524     0.320     0.770      0.417      0.270
lane1 rd_ptr_gray  shift  1.061     0.524     0.320     0.770      0.417      0.270
lane2 wr_ptr_gray  func   0.935     0.482     0.315     0.627      0.359      0.234
lane2 wr_ptr_gray  shift  0.935     0.482     0.315     0.627      0.359      0.234
lane2 rd_ptr_gray  func   1.067     0.542     0.339     0.880      0.483      0.318
lane2 rd_ptr_gray  shift  1.067     0.542     0.339     0.880      0.483      0.318
lane3 wr_ptr_gray  func   0.935     0.482     0.315     0.586      0.327      0.213
lane3 wr_ptr_gray  shift  0.935     0.482     0.315     0.586      0.327      0.213
lane3 rd_ptr_gray  func   1.287     0.624     0.382     0.883      0.460      0.297
lane3 rd_ptr_gray  shift  1.287     0.624     0.382     0.883      0.460      0.297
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
0     func   0.295    0.149    0.088
0     shift  0.295    0.149    0.088
1     func   0.279    0.142    0.087
1     shift  0.279    0.142    0.087
2     func   0.287    0.145    0.087
2     shift  0.287    0.145    0.087
3     func   0.285    0.145    0.088
3     shift  0.285    0.145    0.088
4     func   0.280    0.144    0.088
4     shift  0.280    0.144    0.088
5     func   0.289    0.147    0.089
5     shift  0.289    0.147    0.089
6     func   0.289    0.146    0.089
6     shift  0.289    0.146    0.089
7     func   0.287    0.146    0.089
7     shift  0.287    0.146    0.089
8     func   0.290    0.148    0.090
8     shift  0.290    0.148    0.090
9     func   0.328    0.167    0.100
9     shift  0.328    0.167    0.100
====  =====  =======  =======  =======
