# Layout flow settings of bellis_xsch

# The stages read each setting here; an environment variable of the same
# name overrides it for a trial run.
set flow_config [dict create]

# Use the kit's asap7 platform where it lies, on 8 threads
dict set flow_config PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
dict set flow_config MAKE_TRACKS $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
dict set flow_config NUM_CORES 8

# Name the design and its inputs
# The layout is built at 1171.875 MHz; the same layout is signed off at
# 976.5625 MHz too.
dict set flow_config DESIGN_NAME bellis_xsch
dict set flow_config SDC_FILE constraints/bellis_xsch_1172_func.sdc
dict set flow_config PIN_ORDER_FILE flow/pin_order.txt

# Size the outline
# Cells and memories of the synthesized netlist fill 46 percent of the core
# of a die twice as wide as tall, with a 2.16 um margin (8 rows) to the die
# edge.
dict set flow_config CORE_UTILIZATION 46
dict set flow_config DIE_ASPECT_RATIO 0.5
dict set flow_config CORE_MARGIN 2.16

# Freeze the outline
# The frozen RTL, synthesized with banks of 4 or more bits gated (121,892
# cells, 17,178.2 um2 of cells and 10,674.0 um2 of memories), asked for a
# die 177.390 um tall by the rule above: 354.780 x 177.390 um. The
# outline stays there; later netlists of the same RTL fill its core to
# within half a point of CORE_UTILIZATION.
dict set flow_config DIE_HEIGHT 177.390

# Lay out the memory tiles and the matching core
# The centre gap between tiles 3 and 4 is 20 um: its 122 north pins need
# about 15 um of M5 tracks, and rows of 16 um there keep their taps (rows
# under 14 um beside a memory get none), so port registers and clock trunk
# buffers sit at the pins.
dict set flow_config PIN_CHANNEL_WIDTH 6.0
dict set flow_config CENTRE_GAP 20.0
# The matching core's region: at a density of 0.55 and 8 wide to 3 tall,
# global route found 82 to 230 gcell edges over capacity, all horizontal
# and all in the region, and 5.5% of the die over what detailed routing
# can fill; at 0.45 and 2 to 1, 98 edges and 2.9% (Run 09).
dict set flow_config MATCH_DENSITY 0.45
dict set flow_config MATCH_ASPECT 2.0
dict set flow_config SOUTH_STRIP_HEIGHT 8.0

# Place the pins on M5
dict set flow_config PIN_LAYER M5

# Place the taps
# The kit wants a tap within 30 um of each cell; row pieces under 14 um
# beside a memory would get none, so they are dropped.
dict set flow_config TAP_CELL_NAME TAPCELL_ASAP7_75t_R
dict set flow_config TAP_DISTANCE 25
dict set flow_config MACRO_ROWS_HALO 2.0
dict set flow_config ROW_MIN_WIDTH 14.0

# Space and size the power straps
# M5 5.4 um and M6 10.8 um for each net; M9, the block's pins, 21.6 um.
# M7 straps at half the M9 pitch, under each M9 strap and halfway between;
# M8 straps at the M6 pitch, one over each M6 strap of the same net.
dict set flow_config STRAP_PITCH 10.8
dict set flow_config M5_STRAP_PITCH 5.4
dict set flow_config M7_STRAP_PITCH 10.8
dict set flow_config M7_STRAP_WIDTH 0.288
dict set flow_config M8_STRAP_PITCH 10.8
dict set flow_config MESH_PITCH 21.6

# Route signals on M2 to M7; M1 holds cell pins, M8 and M9 the supply
dict set flow_config MIN_ROUTING_LAYER M2
dict set flow_config MAX_ROUTING_LAYER M7

# Build the clock tree in SLVT
dict set flow_config CLOCK_FLAVOUR SL

# Clock the memories 20 ps before the flop mean at SS
# The lead serves hold into the memories only: on the layout of Run 08
# (lead 40 ps) the paths out of the memories had 432 ps of setup slack at
# SS or more and 97 ps of hold slack at SS or more, and the paths into
# them 194 ps of setup slack at SS, but 8.1 ps of hold slack at FF. The
# memory pins must lie inside the flops' spread, about 28 ps either side
# of the mean at SS, to keep the skew over flops and memories within the
# flops' own; 20 ps leaves 8 ps for the memory pins' own spread (Plan of
# bellis_xsch, section Clock and scan).
dict set flow_config MEMORY_CLOCK_LEAD 20

# Bound the slew of the clock gates and tree buffers that the flow sizes
# Sign-off allows 60 ps of clock slew at TT; 45 ps at SS on estimated
# wires leaves room for the routed wires.
dict set flow_config CLOCK_SLEW_LIMIT 45

# Place and repair
dict set flow_config PLACE_DENSITY 0.60
dict set flow_config PLACE_SEED 1
dict set flow_config SETUP_SLACK_MARGIN 0

# Repair the routed layout to a setup margin
# The faster grade's locked goal is +16 ps of setup at SS by sign-off. The
# flow has read setup at SS from 2 to 15 ps worse than sign-off (release
# 2.1: +21.1 against +33.4 ps; release 2.2's first layout: +4.3 against
# +18.6 ps; release 2.3: +30.1 against +32.5 ps; the first layout of
# release 2.4: +13.1 against +18.6 ps), so the routed layout is repaired
# to 20 ps by the flow's reading, which holds the goal at the smallest gap.
dict set flow_config ECO_SETUP_MARGIN 20

# Stitch the scan chains
dict set flow_config SCAN_CHAINS 16

# Place the spare cells
# Groups of spare cells for metal-only changes, created after the scan
# stitch and fixed before repair and detailed placement (Plan of
# bellis_xsch, section Spare cells). Each group holds, in RVT: the
# design's scan flop, the inverters, NAND2, NOR2, AND2, AND-OR and OR-AND
# types that the synthesized netlist uses most, buffers for hold and slew
# repair by metal, and its own tie-high and tie-low cells. The groups
# stand on a grid of SPARE_PITCH over the standard-cell rows, each point
# moved to the median place of the logic within half a pitch of it and
# dropped where no register stands there (the core's empty corners), with a
# second grid offset by half a pitch in x and y where the logic is
# densest: the matching core's region and the box of the request
# builder's cells; one more group stands beside the bus unit's registers
# and one beside the south port registers.
dict set flow_config SPARE_PREFIX spare_
dict set flow_config SPARE_GROUP {
    flop SDFHx1 2
    inv INVx1 2
    inv INVx2 1
    nand2 NAND2x1 2
    nor2 NOR2x1 2
    and2 AND2x2 1
    ao21 AO21x1 1
    ao32 AO32x1 1
    oa211 OA211x2 1
    buf BUFx2 2
    buf BUFx4 1
}
dict set flow_config SPARE_PITCH 19.44
dict set flow_config SPARE_DENSE_UNITS u_request
