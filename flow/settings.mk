# platform
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
THREADS := 8

# synthesis
SYNTH_VT := LVT
SYNTH_CORNER := SS
SYNTH_DELAY_PS := 1000
SYNTH_LOAD_FF := 3.898
SYNTH_DRIVER := BUFx2_ASAP7_75t_L
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*
SYNTH_MACROS := fakeram_256x64 fakeram7_256x34 fakeregfile_128x64

# floorplan
FLOOR_UTILIZATION := 0.48
FLOOR_ASPECT := 2.0
FLOOR_DIE_MAX_UM2 := 44430
FLOOR_CORE_MARGIN_UM := 0.54
FLOOR_FT_COLUMN_UM := 12
FLOOR_RESERVED_LAYERS := M6 M7
FLOOR_RESERVED_STRIDE := 4
FLOOR_TAP_DISTANCE_UM := 25
FLOOR_PAD_SITES := 1

# macros
MACRO_SOUTH_BAND_UM := 16
MACRO_NORTH_BAND_UM := 14
MACRO_EDGE_CLEAR_UM := 14
MACRO_CHANNEL_UM := 4
MACRO_HALO_UM := 2
MACRO_LANE_PATTERN := u_lane([0-9]+)
MACRO_ROW_STATE := u_row_state
MACRO_COLUMN_STATE := u_draw_state u_walker_state
MACRO_PATH_BUFFER := u_path
MACRO_CACHE_TAG := u_tags
MACRO_CACHE_DATA := u_data

# pins
PIN_SOUTH_LAYER := M5
PIN_SOUTH_PITCH_UM := 0.144
PIN_NORTH_LAYER := M5
PIN_NORTH_PITCH_UM := 0.144
PIN_SIDE_LAYER := M4
PIN_SIDE_PITCH_UM := 0.192

# power grid
PDN_M5_WIDTH_UM := 0.216
PDN_M5_PITCH_UM := 5.4
PDN_M8_WIDTH_UM := 0.8
PDN_M8_PITCH_UM := 5.12
PDN_M9_WIDTH_UM := 1.6
PDN_M9_PITCH_UM := 12.8

# static drop estimate at 0.70 V, with run x1's workload power by instance
# and the specification's macro figures in mW
IR_SUPPLY_V := 0.70
IR_DROP_MAX := 0.02
IR_POWER_FIXTURE := tests/fixtures/x1_instance_power.tsv.gz
IR_MACRO_MW := fakeram_256x64 2.5 fakeram7_256x34 1.5 fakeregfile_128x64 1.5

# scan
SCAN_CHAINS := 16

# routing layers, M8 and M9 being the grid's
ROUTE_MIN_LAYER := M2
ROUTE_MAX_LAYER := M7

# placement
PLACE_DENSITY := 0.62
PLACE_SETUP_MARGIN_PS := 0
PLACE_REPAIR_TNS := 100
PLACE_SLVT_SHARE_MAX := 0.28

# slew and capacitance repair at placement, after the tree and after global
# route, in percent below the Liberty limits (320 ps at SS)
REPAIR_SLEW_MARGIN := 20
REPAIR_CAP_MARGIN := 20
