# timing corners of the back end, named as the kit's Liberty files, slow first
STA_CORNERS := SS TT FF

# clock tree
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
CTS_CLUSTER_SIZE := 32
CTS_CLUSTER_DIAMETER_UM := 70
CTS_WIRE_LAYER := M5
CTS_TRUNK_LAYERS := M6-M7
CTS_TRUNK_SHARE_MIN := 0.95
# wire below M6 at each trunk pin after detailed routing: run r2's trunk nets
# at the default rule (run r6 measured 0.59 with the trunk rule, now removed)
CTS_TRUNK_PIN_DROP_UM := 0.40
CTS_SKEW_MAX_PS := 80
CTS_MACRO_LEAD_PS := 40
CTS_MACRO_GUARD_PS := 5
CTS_MACRO_BUFFER := BUFx8_ASAP7_75t_L
CTS_MACRO_BUFFERS := BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_GATE_WINDOW_PS := 15
# band that the tree holds the registers' arrivals in, inside the skew limit
CTS_LEAF_BAND_PS := 72
CTS_BRANCH_REACH_UM := 60
CTS_BRANCH_ROUNDS := 5
CTS_DELAY_BUFFER := BUFx2_ASAP7_75t_L
CTS_CONTROL_BALANCE_PS := 10
CTS_DOMAIN_OFFSET_MAX_PS := 50
# Run x1 lost 18.3 ps of setup and 10.2 ps of hold from global route to
# extraction, so the tree and global-route repairs aim higher.
CTS_SETUP_MARGIN_PS := 25
CTS_HOLD_MARGIN_PS := 15

# global route, with the share of each layer's tracks held back
GRT_ADJUSTMENTS := M2 0.3 M3 0.25 M4 0.25 M5 0.25 M6 0.1 M7 0.1
GRT_CONGESTION_ITERATIONS := 100
# hold margin of the global-route repair: run r1 lost 20.1, 12.9 and 15.4 ps of
# hold from global route to extraction at SS, TT and FF, and signed off at
# -0.6 ps at FF with a margin of 15. A margin of 20 (run r2's first start)
# found 3,814 endpoints under it, against r1's 398 at 15, and its repair had
# not ended after 30 minutes; the margin is 15 again, and the ECO stage
# repairs what extraction shows, at every corner.
GRT_HOLD_MARGIN_PS := 15
# slew margin of the global-route repair, in percent of the limit: 1 - 1/1.41
# from run r6's extraction against its guides, with room
GRT_SLEW_MARGIN := 35

# detailed route
# It runs alone and takes most of the flow's time, so it gets 14 threads.
# Run p1 stood at 22 violations from its sixth pass on, and its first
# stubborn-tile pass took over 15 minutes: stop after ten passes and leave
# what remains to the ECO stage or to the pending list.
DRT_END_ITERATION := 10
DRT_THREADS := 14

# engineering change on the routed database, timed on extracted wires
ECO_SETUP_MARGIN_PS := 5
ECO_HOLD_MARGIN_PS := 5
ECO_SLEW_BUFFER := BUFx6f_ASAP7_75t_L
# loads of a wire-held net over this share of their slew limit go to a buffer
ECO_SLEW_TARGET_PCT := 90
# the repeater that the ECO puts on a clock trunk net whose far loads are
# macro clock buffers (eco.tcl). On trial t29's first pass a copy of the
# driver (BUFx10, SLVT) on its M6 and M7 route put lane 0's path buffer
# macro 47.7 ps ahead of the register mean at SS, outside the window of
# CTS_MACRO_LEAD_PS; timed on the same wires, BUFx10 in LVT gave 41.1 ps,
# BUFx6f 43.0 ps and BUFx4 24.4 ps, with 30.8 ps of slew at TT at the macro
# clock buffer's input
ECO_CLOCK_REPEATER := BUFx4_ASAP7_75t_L
# core skew on the extracted wires, balanced by SLVT twins of clock drivers
# (clock_skew.tcl): run r7 signed off at 89.6 ps at SS, against at most
# CTS_SKEW_MAX_PS. The ECO aims 6 ps under the limit, for the nets that it
# routes again and for the difference between its extraction and sign-off's
ECO_SKEW_TARGET_PS := $(shell echo $$(( $(CTS_SKEW_MAX_PS) - 6 )))
ECO_MACRO_LEAD_PS := $(CTS_MACRO_LEAD_PS)
ECO_MACRO_GUARD_PS := 2
ECO_SKEW_TRIES := 300
# tries of the ECO route, each after DRT-1231 named pins without access point
ECO_ROUTE_TRIES := 3
# routing rounds, each in a session of its own (eco_route.sh): the first
# routes the ECO's nets; each further round takes up the nets that the
# violations left name and, from round ECO_ROUTE_ROUNDS + 1 on, every signal
# net with a pin on a cell within ECO_ROUTE_WINDOW_UM of a violation
ECO_ROUTE_ROUNDS := 2
ECO_ROUTE_WIDE_ROUNDS := 1
ECO_ROUTE_WINDOW_UM := 2

# fill and GDS; the kit has no layout of its SRAM and register file macros
FINISH_FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
FINISH_GDS_ALLOW_EMPTY := fake.*
