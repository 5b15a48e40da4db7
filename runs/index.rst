Runs
====

Each row is one flow run that decided something. Slack is the worst at SS
(setup) with 5% OCV and 30 ps uncertainty, hold is the worst hold slack at
SS, and area is the standard-cell area without taps. Overflow is that of the
global-route estimate or of global routing. A dash means the run did not
reach the stage that gives the figure.

=====================================  =========  ==========  =========  ========  ========  =====  ==========
Run                                    Stage      WNS (ns)    TNS (ns)   Hold      Overflow  DRC    Area (um2)
=====================================  =========  ==========  =========  ========  ========  =====  ==========
frr_lane, scan enable left to repair   placement  -1.455      -3,705     -0.010    \-        \-     \-
frr_lane, ripple slot adder            placement  -0.043      \-         \-        \-        \-     \-
frr_lane-place                         placement  +0.118      0          +0.016    0         \-     2,822
frr_lane-route                         sign-off   +0.088      0          -0.0035   \-        0      3,846
frr_lane, memory taps for 22 ps        CTS        \-          \-         \-        \-        \-     \-
frr_lane-signoff, before the ECO       sign-off   +0.064      0          +0.004    0         0      3,957
frr_lane-signoff                       sign-off   +0.065      0          +0.006    0         0      3,957
imlay_frr, stand-in lane               placement  -0.046      -0.680     +0.014    \-        \-     \-
imlay_frr, placed lane views           placement  -0.025      -0.169     +0.039    0         \-     \-
imlay_frr, kept boundary registers     placement  -0.065      -1.658     +0.039    \-        \-     \-
imlay_frr, adders with ABC -D 250      placement  -0.147      -16.42     +0.039    \-        \-     \-
imlay_frr-place                        placement  +0.052      0          +0.038    0         \-     \-
imlay_frr-route, after the tree        CTS        +0.015      0          +0.010    \-        \-     3,095
imlay_frr-route, global route          routing    +0.011      0          +0.011    0         \-     3,133
imlay_frr-route, routed                extracted  +0.012      0          +0.003    0         0      3,133
imlay_frr-signoff, first whole run     sign-off   +0.012      0          +0.003    0         0      3,133
imlay_frr-signoff, after the tree      CTS        +0.014      0          +0.010    \-        \-     3,098
imlay_frr-signoff, global route        routing    +0.014      0          +0.012    0         \-     3,149
imlay_frr-eco, drain ECO               sign-off   +0.020      0          +0.002    \-        0      3,216
imlay_frr-signoff, routed              extracted  -0.007      -0.007     +0.004    0         0      3,149
imlay_frr-closure                      sign-off   +0.011      0          +0.003    0         0      \-
frr_lane-budgets, hold floor 0         CTS        \-          \-         \-        33        \-     \-
frr_lane-budgets, 20 ps hold floor     routing    +0.043      0          +0.002    0         \-     3,912
frr_lane-budgets                       sign-off   +0.036      0          +0.003    0         0      3,912
imlay_frr-leaves                       routing    +0.009      0          +0.002    0         \-     3,181
frr_lane-memory-lead, clean build      sign-off   +0.034      0          +0.004    0         0      3,912
frr_lane-memory-lead, taps for 40 ps   sign-off   +0.061      0          +0.004    0         0      3,911
imlay_frr-clean, before the swap       extracted  +0.016      0          +0.006    0         0      3,162
imlay_frr-clean                        sign-off   +0.016      0          +0.006    0         0      3,162
frr_lane-release                       sign-off   +0.061      0          +0.004    0         0      3,911
imlay_frr-release, first top           extracted  +0.009      0          +0.005    0         0      3,148
imlay_frr-release                      sign-off   +0.022      0          +0.005    0         0      3,156
frr_lane-release-build                 sign-off   +0.061      0          +0.004    0         0      3,911
imlay_frr-release-build                sign-off   +0.022      0          +0.005    0         0      3,156
frr_lane-sdc-order                     sign-off   +0.061      0          +0.004    0         0      3,911
imlay_frr-sdc-order                    sign-off   +0.022      0          +0.005    0         0      3,156
imlay_frr-eco-release                  sign-off   +0.020      0          +0.002    \-        0      3,216
imlay_frr-power, first routed run      sign-off   +0.020      0          +0.002    \-        0      3,224
imlay_frr-power, second routed run     sign-off   +0.020      0          +0.002    \-        0      3,223
imlay_frr-power-release                sign-off   +0.020      0          +0.002    \-        0      3,223
frr_lane-b                             sign-off   +0.034      0          +0.001    \-        0      3,913
imlay_frr-lane-b                       sign-off   +0.017      0          +0.002    \-        0      3,224
imlay_frr-reset, logic stage           placement  \-          \-         \-        \-        \-     \-
imlay_frr-reset, second layout         sign-off   +0.020      0          +0.009    \-        \-     3,226
imlay_frr-reset                        sign-off   +0.020      0          +0.009    \-        0      3,226
=====================================  =========  ==========  =========  ========  ========  =====  ==========

Records: *frr_lane placement at 0.941 ns*, *frr_lane
clock tree, routing and first whole sign-off run*, *frr_lane second route and
whole sign-off run*,
*imlay_frr placement at 0.941 ns*, *imlay_frr scan chains, clock tree
and routing* *imlay_frr on the signed-off lane and its first whole
sign-off runs*, *imlay_frr closure round on the new grid, tap sizing and
routed ECO*, *frr_lane rebuilt on the budgets of the first routed top* and
*imlay_frr on the rebuilt lane, to global route*, *imlay_frr routed on the
rebuilt lane, and the counter RAM trim*, *frr_lane memory clock lead on
extracted wires* and *Clean build of both levels, and the boundary register
swap* and *Clean build of both levels at f46e967, and the dummy-load leaf split* and
*Release 1.0 build from an empty folder* and *Written views that depend on
the run* and *Drain ECO on the routed release 1.0 top* and *Release 1.1
build from a clean checkout* and *Counter RAM clock gating on the routed
release 1.1 top* and *Release 1.2 build from a clean checkout* and *Power
and IR of the released designs in the throughput window* and *Lane revision
B: repair table clock gating on the routed lane* and *Release 1.3 top: the
routed release 1.2 top with revision B's partitions* and *Reset mends on the
routed release 1.2 top*. The sign-off row's hold figure is the worst over SS, TT and FF,
and those of the top's routing rows over SS and FF.
