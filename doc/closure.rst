.. ============================================================================
.. closure.rst  Closure figures of the flat run
.. ============================================================================
.. Written by flow/check/closure_tables.py (make closure-tables RUN=029); do not edit.

The figures below come from run 029, timed flat with ``make
check-flat-timing`` and ``make check-clock-tree`` on the netlists
build/signoff/rtx_partition/layout/final.v,
build/signoff/rtx_top/layout/final.v, with the parasitics
build/signoff/rtx_top/parasitics/fast_1p32V_m40C.spef,
build/signoff/rtx_partition/parasitics/fast_1p32V_m40C.spef at u_partition0
u_partition1 u_partition2 u_partition3 and
build/signoff/rtx_top/parasitics/slow_1p08V_125C.spef,
build/signoff/rtx_partition/parasitics/slow_1p08V_125C.spef at u_partition0
u_partition1 u_partition2 u_partition3 and the cell views
sg13g2_stdcell_fast_1p32V_m40C.lib and sg13g2_stdcell_slow_1p08V_125C.lib.

The worst slack of each clock pair with paths in func mode is listed below, in
ns. A pair without paths of one kind reads none.

=========  ========  ===========  ==========  ===========  ==========  ===
Launch     Capture   Setup, slow  Hold, slow  Setup, fast  Hold, fast  Run
=========  ========  ===========  ==========  ===========  ==========  ===
clk_il     clk_il    0.031        0.056       4.003        0.045       029
clk_il     clk_port  1.196        0.269       3.304        0.061       029
clk_il     clk_sym   1.831        0.347       5.614        0.077       029
clk_il     pclk      6.296        none        7.800        none        029
clk_port   clk_il    2.728        0.298       4.027        0.079       029
clk_port   clk_port  3.064        0.092       8.002        0.032       029
clk_port   clk_sym   14.480       0.846       15.559       0.308       029
clk_sym    clk_il    2.896        0.231       4.104        0.053       029
clk_sym    clk_port  12.839       0.401       15.452       0.104       029
clk_sym    clk_sym   12.762       0.401       13.896       0.079       029
pclk       clk_il    5.811        none        7.662        none        029
pclk       pclk      10.052       0.363       10.851       0.110       029
all paths            0.031        0.056       3.304        0.032       029
=========  ========  ===========  ==========  ===========  ==========  ===

The worst slack of each clock pair with paths in shift mode is listed below,
in ns. A pair without paths of one kind reads none.

=========  =======  ===========  ==========  ===========  ==========  ===
Launch     Capture  Setup, slow  Hold, slow  Setup, fast  Hold, fast  Run
=========  =======  ===========  ==========  ===========  ==========  ===
clk_il     clk_il   21.354       0.056       25.782       0.045       029
clk_il     pclk     47.601       none        49.105       none        029
pclk       clk_il   27.661       none        28.977       none        029
pclk       pclk     26.337       0.363       27.623       0.110       029
all paths           21.354       0.056       25.782       0.045       029
=========  =======  ===========  ==========  ===========  ==========  ===

The insertion delay and the spread of the nominal latencies of each clock's
register and macro sinks are listed below, in ns.

========  ======  =====  =========  ======  ======================================================  ===
Clock     Corner  Sinks  Latest     Spread  Latest sink                                             Run
========  ======  =====  =========  ======  ======================================================  ===
clk_il    slow    8414   5.402      0.493   u_interleaver.u_scheduler.row_valid[1]$_DFF_PN0_/CLK    029
clk_port  slow    18850  5.486      0.490   u_partition2/u_sender.token_byte0[6]$_DFF_PN0_/CLK      029
clk_sym   slow    191    5.164      0.100   u_interleaver.u_staging.data[0]$_DFF_P_/CLK             029
pclk      slow    88     1.492      0.015   u_apb.addr_q[7]$_DFF_P_/CLK                             029
ptm_clk   slow    0      forwarded                                                                  029
lane_clk  slow    0      forwarded                                                                  029
clk_il    fast    8414   2.454      0.259   u_interleaver.u_scheduler.stage_data[2][1]$_DFF_P_/CLK  029
clk_port  fast    18850  2.451      0.215   u_partition3/u_sender.token_byte0[6]$_DFF_PN0_/CLK      029
clk_sym   fast    191    2.327      0.036   u_interleaver.u_staging.strobe[0]$_DFF_PN0_/CLK         029
pclk      fast    88     0.671      0.019   u_apb.addr_q[7]$_DFF_P_/CLK                             029
ptm_clk   fast    0      forwarded                                                                  029
lane_clk  fast    0      forwarded                                                                  029
========  ======  =====  =========  ======  ======================================================  ===

The worst skew between registers of clk_il and of a divided clock that
exchange data is listed below, in ns, as the launch latency less the capture
latency.

========  ========  ======  =====  ======  =================================================================================================================  ===
Launch    Capture   Corner  Pairs  Worst   Worst pair                                                                                                         Run
========  ========  ======  =====  ======  =================================================================================================================  ===
clk_il    clk_port  slow    320    -0.298  u_registers.g_line[12].q_q[2]$_DFF_PN1_/CLK -> u_partition3/q_q[2]$_DFF_PN0_/CLK                                   029
clk_il    clk_sym   slow    1600   0.279   u_interleaver.line_enable[9]$_DFF_PN0_/CLK -> u_interleaver.u_staging.strobe[9]$_DFF_PN0_/CLK                      029
clk_port  clk_il    slow    2352   -0.219  u_ingress1.data_q[10]$_DFF_P_/CLK -> u_ingress1.g_entry[17].entry_q[2]$_DFF_P_/CLK                                 029
clk_sym   clk_il    slow    208    -0.243  u_interleaver.u_staging.request[11]$_DFF_PN0_/CLK -> u_interleaver.u_staging.gen_line[11].underflow$_DFF_PN0_/CLK  029
clk_il    clk_port  fast    320    -0.150  u_registers.g_line[12].q_q[2]$_DFF_PN1_/CLK -> u_partition3/q_q[2]$_DFF_PN0_/CLK                                   029
clk_il    clk_sym   fast    1600   0.093   u_interleaver.line_enable[9]$_DFF_PN0_/CLK -> u_interleaver.u_staging.strobe[9]$_DFF_PN0_/CLK                      029
clk_port  clk_il    fast    2352   -0.143  u_ingress1.data_q[4]$_DFF_P_/CLK -> u_ingress1.g_entry[4].entry_q[4]$_DFF_P_/CLK                                   029
clk_sym   clk_il    fast    208    -0.079  u_interleaver.u_staging.request[2]$_DFF_PN0_/CLK -> u_interleaver.u_staging.gen_line[2].underflow$_DFF_PN0_/CLK    029
========  ========  ======  =====  ======  =================================================================================================================  ===
