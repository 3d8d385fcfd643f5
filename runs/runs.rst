.. ==========================================================================
.. runs.rst                      Table of flow runs
.. ==========================================================================

=================================
Runs
=================================

Every flow run that decided something is listed in the following table,
failed ones too. Slack is at the slow corner for setup and at the fast
corner for hold, in ns. Area is standard-cell area without macros. A dash
means that the stage did not produce the figure.

=============== ======= ========= ============ ======== ======= ======== ===== ============ ======================
Run             Commit  Level     Stage        WNS      TNS     Hold     Ovfl  DRC          Area (um2)
=============== ======= ========= ============ ======== ======= ======== ===== ============ ======================
lane_place      df61ffa rbs_lane  placement    -0.412   -1.432  -0.288   --    --           340,606
top_early       67ec514 rbs_top   synthesis    --       --      --       --    --           21,288 cells
lane_route2     67ec514 rbs_lane  sign-off     --       --      --       0     4 shorts     --
lane_route5     9d347cf rbs_lane  sign-off     --       --      --       0     10 (M5.b)    --
lane_route7     9d347cf rbs_lane  sign-off     +0.209   0.000   +0.045   0     0            379,382
top_place1      01bb944 rbs_top   placement    0.338    0.000   -0.223   --    --           361,030
top_place2      9d347cf rbs_top   placement    0.337    0.000   -0.243   --    --           357,308
top_grt_place2  9d347cf rbs_top   global route --       --      --       25008 --           357,308
top_place3      9d347cf rbs_top   placement    0.347    0.000   -0.305   --    --           357,381
top_cts3        9d347cf rbs_top   clock tree   0.001    0.000   0.100    --    --           407,785
top_place4      9d347cf rbs_top   placement    0.438    0.000   -0.305   --    --           356,379
top_cts4        9d347cf rbs_top   clock tree   0.037    0.000   0.099    --    --           406,651
top_place5      9d347cf rbs_top   placement    0.753    0.000   -0.245   --    --           356,704
top_grt_place5  9d347cf rbs_top   global route --       --      --       25537 --           356,704
top_cts5        9d347cf rbs_top   clock tree   0.101    0.000   0.094    --    --           407,400
top_place6      9d347cf rbs_top   placement    0.947    0.000   -0.246   --    --           353,561
top_cts6        9d347cf rbs_top   clock tree   0.412    0.000   0.099    --    --           405,665
lane_rebuild    cdd376d rbs_lane  sign-off     +0.235   0.000   +0.020   0     0            378,985
top_grt_A       9098633 rbs_top   global route -0.072   --      --       5150  --           --
top_grt_B       9098633 rbs_top   global route --       --      --       3878  --           --
top_route_C     f136aea rbs_top   sign-off     -0.382   --      -0.030   0     not ended    --
top_route_E     18e88b3 rbs_top   sign-off     -0.008   -0.008  +0.031   0     98 (TV1)     415,160
top_route_H     2d52ec7 rbs_top   sign-off     +0.120   0.000   +0.077   0     0            417,024
top_eco_J       b6ea612 rbs_top   repair stage -1.919   -15.523 +0.040   --    --           --
top_route_K     3f341eb rbs_top   sign-off     +0.118   0.000   +0.055   0     0 (alone)    428,723
lane_signoff_K  ca10b5d rbs_lane  sign-off     +0.235   0.000   +0.020   0     0            378,985
lane_release    823f7d2 rbs_lane  sign-off     +0.235   0.000   +0.020   0     0            378,985
top_release     823f7d2 rbs_top   sign-off     +0.490   0.000   +0.030   0     0            425,740
top_eco_rel     823f7d2 rbs_top   repair stage -0.500   --      +0.006   --    --           --
lane_signoff_M  2cd128c rbs_lane  sign-off     +0.235   0.000   +0.020   0     0            378,985
top_grt_L       34e77fd rbs_top   global route -0.234   --      +0.100   0     --           --
top_eco_L       34e77fd rbs_top   repair stage -0.629   -9.736  +0.023   --    --           --
top_grt_M       2cd128c rbs_top   global route +0.296   --      +0.101   0     --           --
top_route_M     2cd128c rbs_top   sign-off     +0.103   0.000   +0.010   0     0            424,258
lane_signoff_N  62a3a96 rbs_lane  sign-off     +0.235   0.000   +0.020   0     0            378,985
top_grt_N       62a3a96 rbs_top   global route +0.296   --      +0.101   0     --           --
top_route_N     62a3a96 rbs_top   sign-off     +0.103   0.000   +0.010   0     0            424,258
lane_signoff_O  bc9ff66 rbs_lane  sign-off     +0.189   0.000   +0.055   0     0            380,472
top_grt_O1      bc9ff66 rbs_top   global route -0.303   --      -0.119   0     --           --
top_grt_O2      7219abf rbs_top   global route +0.258   --      -0.087   0     --           --
top_grt_O3      7811180 rbs_top   global route +0.258   --      +0.100   0     --           --
top_eco_O       7811180 rbs_top   repair stage +0.093   --      +0.053   --    --           --
top_route_O     7811180 rbs_top   sign-off     +0.093   0.000   +0.053   0     0            423,864
top_eco_O_rail  trial   rbs_top   repair stage -1.056   -2.599  +0.062   --    --           --
lane_signoff_P  7309b01 rbs_lane  sign-off     +0.189   0.000   +0.055   0     0            380,472
top_grt_P1      b4019ff rbs_top   global route --       --      --       --    --           --
top_grt_P       7309b01 rbs_top   global route +0.258   --      +0.100   0     --           --
top_eco_P       7309b01 rbs_top   repair stage +0.082   --      +0.053   --    --           --
top_route_P     7309b01 rbs_top   sign-off     +0.082   0.000   +0.053   0     0            423,864
top_grt_Q1      93f3b09 rbs_top   global route --       --      --       --    --           --
top_grt_Q2      23b0e6d rbs_top   global route +0.069   --      +0.100   0     --           --
top_eco_Q2      23b0e6d rbs_top   repair stage -0.269   -0.269  +0.060   --    --           --
top_route_Q2    23b0e6d rbs_top   sign-off     -0.269   --      +0.060   0     0            425,110
top_eco_Q_weak  trial   rbs_top   repair stage --       --      --       --    --           --
lane_signoff_Q  67ab9b9 rbs_lane  sign-off     +0.189   0.000   +0.055   0     0            380,472
top_grt_Q       67ab9b9 rbs_top   global route +0.288   --      +0.100   0     --           --
top_eco_Q       67ab9b9 rbs_top   repair stage +0.779   --      +0.055   --    --           --
top_route_Q     67ab9b9 rbs_top   sign-off     +0.702   0.000   +0.055   0     0            425,301
lane_signoff_R  a7eb01c rbs_lane  sign-off     +0.189   0.000   +0.055   0     0            380,472
top_grt_R       a7eb01c rbs_top   global route +0.288   --      +0.100   0     --           --
top_eco_R       a7eb01c rbs_top   repair stage +0.779   --      +0.055   --    --           --
top_route_R     a7eb01c rbs_top   sign-off     +0.702   0.000   +0.055   0     0            425,301
lane_signoff_S  238b59c rbs_lane  sign-off     +0.189   0.000   +0.055   0     0            380,472
top_eco_S       238b59c rbs_top   repair stage +0.779   --      +0.055   --    --           --
top_route_S     238b59c rbs_top   sign-off     +0.702   0.000   +0.055   0     0            425,301
eco1_route_1    293d52a rbs_top   sign-off     -0.998   -4.845  --       --    not ended    --
eco1_route_2    b544fba rbs_top   sign-off     -0.043   -0.043  +0.060   --    0            440,257
eco1_route_3    ad548ce rbs_top   sign-off     +0.238   0.000   +0.052   2     0            440,266
lane_signoff_T  e8e02f9 rbs_lane  sign-off     +0.189   0.000   +0.055   0     0            380,472
top_route_T     e8e02f9 rbs_top   sign-off     +0.702   0.000   +0.055   0     0            425,301
eco1_route_T    e8e02f9 rbs_top   sign-off     +0.184   0.000   +0.052   2     0            440,270
eco1_route_U    1b79a7b rbs_top   sign-off     +0.180   0.000   +0.060   2     0            440,221
lane_signoff_V0 bff4b0c rbs_lane  sign-off     +0.189   0.000   +0.055   0     0            380,472
top_grt_V0      bff4b0c rbs_top   global route --       --      --       0     --           --
top_route_V0    bff4b0c rbs_top   sign-off     +0.603   0.000   +0.007   0     0            418,107
lane_route_Va   0b88982 rbs_lane  sign-off     +0.089   0.000   +0.069   0     --           --
lane_route_Vb   6753600 rbs_lane  sign-off     +0.199   0.000   +0.056   0     --           --
top_route_Vb    --      rbs_top   sign-off     +0.184   0.000   -0.206   0     --           --
top_route_Vc    e3dec27 rbs_top   sign-off     +0.454   0.000   +0.040   0     --           --
lane_signoff_V  e3dec27 rbs_lane  sign-off     +0.199   0.000   +0.056   0     0            364,036
top_route_V     e3dec27 rbs_top   sign-off     +0.454   0.000   +0.040   0     0            398,341
lane_W_grid     8473c9a rbs_lane  sign-off     +0.252   0.000   +0.054   0     0            363,372
top_cts_W1      0d87caf rbs_top   clock tree   +0.090   --      +0.010   --    --           --
top_grt_W2      9e566bb rbs_top   global route --       --      --       --    --           --
lane_signoff_W  51db10c rbs_lane  sign-off     +0.252   0.000   +0.054   0     0            363,372
top_route_W     51db10c rbs_top   sign-off     +0.255   0.000   +0.055   0     0            402,858
top_W_rebuild   26ab8b1 rbs_top   layout rules --       --      --       --    12 (rules)   --
top_grt_X1      --      rbs_top   global route -0.257   --      +0.101   0     --           --
lane_signoff_X  3af5d59 rbs_lane  sign-off     +0.129   0.000   +0.064   0     0            366,186
top_route_X     3af5d59 rbs_top   sign-off     +0.059   0.000   +0.033   0     0            420,480
lane_signoff_Y  c0f1ecf rbs_lane  sign-off     +0.129   0.000   +0.064   0     0            366,186
top_route_Y     c0f1ecf rbs_top   sign-off     +0.059   0.000   +0.033   0     0            420,480
=============== ======= ========= ============ ======== ======= ======== ===== ============ ======================

The records are ``rbs_lane_place.rst``, ``rbs_lane_cts.rst``,
``rbs_lane_route.rst``, ``rbs_lane_signoff.rst``, ``rbs_top_early.rst``,
``rbs_top_place.rst``, ``rbs_top_route.rst``, ``rbs_top_closure.rst``,
``release.rst``, ``rbs_top_eco1.rst`` and ``function.rst`` (benches, coverage and mutants). Run A's setup figure is mode ``func`` after the
clock tree with placement parasitics, since it was not routed.
The lane's routed rows give sign-off's own figures, with hold at the worst
corner.
The ``top_eco_L`` row is the repair stage's extraction of run L's routed
top before the repair, which was stopped; run L was not judged by
sign-off. Run M's global-route row is the same at 20f0b24 and at 2cd128c.
The ``top_eco_O_rail`` row is a trial, not committed, of the repair stage on a copy of run
O's routed top, with the moves of ``rail_spread.tcl`` made there and every
signal net routed again; the stage did not keep it (closure record,
section 26). Run ``top_grt_P1`` stopped on a script error before its
gate. Run P's lane rows come from the lane stages made at 312d5d4, whose
inputs 7309b01 does not change; so do run Q's.
Run ``top_grt_Q1`` stopped on the stage's fanout gate after its antenna
repair. Run ``top_route_Q2`` is the plain sign-off of run Q's first build,
whose figure line gives the cell area to five digits; its repair stage
rerouted every net and read -1.080 ns, which it did not keep. The
``top_eco_Q_weak`` row is a trial, not committed, of a repair on the
extracted timing on a copy of that routed top; detailed routing stopped
(DRT-1010, then DRT-1231) and gave no figure (closure record, section 32).

Run S is the release 1.1 build: every stage of both levels and every
sign-off run came from one ``make signoff`` at commit 238b59c, in a fresh
clone whose build folder began empty (release record, section 1). Its
figures equal run R's.

Run R's rows come from one build in a fresh clone whose build folder
began empty: the lane's stages were made at 184a4b1 and the top's at
a7eb01c, which changes no stage input (closure record, sections 37 and
38).

The ``eco1_*`` rows are the three builds of ECO 1 on run S's routed top
(``rbs_top_eco1.rst``). The third build's overflow is that of the global
routes of the new and changed nets alone.

Run T is the release 1.2 build: one ``make signoff`` at commit e8e02f9, in
a fresh clone whose build folder began empty, rebuilt release 1.1 with
databases equal to run S's byte for byte, and then ECO 1 on the rebuilt
top (release record, section 2). Its ECO overflow, too, is that of the new
and changed nets' global routes. Run U is the ECO stage alone, rebuilt on
run T's release top after the stage was made to take its start nets by
name, at 1b79a7b (ECO run record, section 8).

Run N's rows come from one build in which every stage of both levels was
made at commit 62a3a96 (closure record, sections 17 to 20).
The ``top_eco_rel`` row is the repair stage's full reroute within the
release build, which was not kept; its targeted form, tried on a copy of the
same routed database, stopped in detailed routing and gave no figure.

Run V0 is the folded design (bff4b0c) built with release 1.2's flow, the
baseline for the clock tree work (``clock_power.rst``). Its top stopped at
global route on a fanout that counted an antenna diode, and its
``top_route_V0`` row is the top built again from global route with the
diode left out of that count, as at e3dec27. Runs Va, Vb and Vc are builds
of the sized clock trees from run T's placed lane and, for the top, from
its own synthesis, judged by sign-off's power, slack, clocks and
electrical checks alone, so their DRC figure is left blank. Run Va's and
Vb's lane settings were made before their commits and equal them, and run
Vb's top row is the top's first build with sized buffers, whose settings
no commit holds. Hold in these rows is the worst over the corners.

Run V is release 2.0's build: one ``make signoff`` at commit e3dec27 in a
fresh clone whose build folder began empty (release record, section 3).

Run W is release 2.1's build: the mended RTL and the lane's grid without
Metal4, one ``make signoff`` in a fresh clone whose build folder began
empty, stopped twice by the top's own stage checks and resumed in the same
clone after each fix (release record, section 4). ``top_cts_W1`` stopped on
an SRAM clock 0.044 ns behind its read registers (FLW-0967), and
``top_grt_W2`` on a lane output load 50.8 um from its pin (FLW-0964).
Run W's lane equals run W-grid to the last digit.

Run W-rebuild is commit 26ab8b1, whose flow and sources equal run W's,
built again to GDS in a fresh clone. On its layout ``make layout-rules``
found 10 gates over the strict antenna bar and 2 TM2.bR markers (antenna
and ring record, sections 1 and 2). Run X1 put the top's antenna diodes in
before global routing, with settings that no commit holds; its stage
stopped at the timing gate on a clock net that went round lane 1. Run X is
release 2.2's build: one ``make signoff`` at commit 3af5d59 in a fresh
clone whose build folder began empty (release record, section 5). Run Y
is release 2.3: ``make signoff`` at commit c0f1ecf on run X's routed
databases, in run X's clone, with no flow stage run again; its sign-off
figures equal run X's, and its project checks read the mended flat-timing
parasitics (release record, section 6).
