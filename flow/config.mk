# ============================================================================
# config.mk  Layout settings of sardinella_epic, by stage
# ============================================================================

export DESIGN_NAME := sardinella_epic

# The 85 MHz speed grade is signed off under its own configuration. The
# block's 75 MHz configuration serves the releases built before the grade.
export SIGNOFF_CONFIG := signoff/sardinella_epic_85.toml

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

export KIT_REF        := $(PDK_ROOT)/sky130A/libs.ref
export KIT_TECH_LEF   := $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
# The layout reads the cells as sign-off does, from the platform's LEF,
# since the kit's LEF has none of the cells' own mcon cuts: with it the
# router set an mcon too close to one inside an xor2_2 (run 39).
export KIT_CELL_LEF   := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
export KIT_SRAM_LEFS  := $(KIT_REF)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                         $(KIT_REF)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export KIT_LIB_SLOW   := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export KIT_LIB_TYPICAL := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
export KIT_LIB_FAST   := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export KIT_SRAM_LIBS  := $(KIT_REF)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                         $(KIT_REF)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
export KIT_RC         := $(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Sign-off reads the routed layout with the platform's LEFs, whose diode
# has no gate area, and the flow's antenna check reads the same.
export KIT_SIGNOFF_TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
export KIT_SIGNOFF_CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
export KIT_SITE       := unithd
export KIT_TAP_CELL   := sky130_fd_sc_hd__tapvpwrvgnd_1
export KIT_TAP_DISTANCE := 14
export KIT_CELL_GDS   := $(KIT_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export KIT_SRAM_GDS   := $(KIT_REF)/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
                         $(KIT_REF)/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
export KIT_LAYER_MAP  := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
export KIT_RCX_SLOW   := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export KIT_RCX_TYPICAL := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
export KIT_RCX_FAST   := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export KIT_DIODE      := sky130_fd_sc_hd__diode_2
export KIT_FILL_CELLS := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# Probe and low-power cells stay out. Scan and enable flops are barred
# from synthesis, so that every register gets a plain scan twin. An and2_0
# abutting an o21ai_0 or o21ai_1 on its left broke the kit's npc.2 rule in
# the GDS, so both and2_0 and o21ai_0 are barred.
export KIT_DONT_USE   := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* \
                         sky130_fd_sc_hd__lpflow_* \
                         sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* \
                         sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_SDC      := constraints/sardinella_epic_func.sdc
export SYNTH_CLOCK_CELLS := u_mux_*/u_cell u_gate_*/u_cell

# Memories are built from registers up to this many bits: the output FIFO's
# 160 words of 32 bits are the largest.
export SYNTH_MEMORY_MAX_BITS := 5120

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Utilization counts cells and macros over the core. The core width follows
# from the macro row, and the height from this share.
export FP_UTILIZATION  := 46
# The 85 MHz grade keeps release 1.2's outline, whose core of 1,011.84 um
# came from 46% of that netlist, so that it drops into the same slot.
export FP_CORE_HEIGHT  := 1011.84
export FP_CORE_MARGIN  := 10

# Macro row along the south side, west to east in data-flow order.
export FP_MACROS       := u_table u_grid_bank0 u_grid_bank1 u_grid_bank2 u_grid_bank3 u_image_bank0 u_image_bank1
export FP_MACRO_ORIENT := R0
export FP_MACRO_GAP    := 60
export FP_END_CHANNEL  := 30
export FP_SOUTH_CHANNEL := 70

# Each SRAM's top edge stands 0.8 um above a multiple of 6.9 um. At other
# offsets the router overflowed at the north pins of the kit's SRAMs.
export FP_MACRO_TOP_GRID   := 6.9
export FP_MACRO_TOP_OFFSET := 0.8

# Regions: members by instance path, where NAME:CLOCK takes only the part
# of a unit on that clock and NAME@CLOCK the unit's logic that reads that
# clock's registers, and the macros that each region spans. Each SRAM
# wrapper also gets a read band over its macro's read pins. Heights and
# widths of the bands and pockets are in um. The output FIFO's read
# multiplexer, part of which synthesis puts into the output port, stays in
# pi with the 5,120 bits that it reads, so that 32 nets and not thousands
# enter the out pocket: with the multiplexer inside, global routing
# overflowed round the pocket (run 38).
export FP_REGION_IW    := u_input_fifo.*:clk_core u_parser.* u_position.* u_gate_iw.*
export FP_REGION_SG    := u_scatter.* u_grid_ports.* u_gate_sg.*
export FP_REGION_FFT   := u_fft.* u_gate_fft.*
export FP_REGION_PI    := u_power.* u_readout.* u_output_fifo.*:clk_core u_output_fifo.*@clk_core \
                         u_output_port.*@clk_core u_gate_pi.*
export FP_REGION_IN    := u_input_fifo.*:clk_in u_rst_in.*
export FP_REGION_OUT   := u_output_port.* u_output_fifo.*:clk_out u_rst_out.*
export FP_IW_SPAN      := u_table
export FP_SG_SPAN      := u_grid_bank0 u_grid_bank3
export FP_FFT_SPAN     := u_grid_bank1 u_grid_bank3
export FP_PI_SPAN      := u_image_bank0 u_image_bank1
export FP_OUT_GAP      := u_image_bank0 u_image_bank1
export FP_READ_BAND    := 25
export FP_SG_HEIGHT    := 110
export FP_NORTH_BAND   := 60
export FP_IN_POCKET    := 150
export FP_OUT_POCKET   := 200
export FP_OUT_SPAN     := 260

# Pins: stream pins over their regions, clock and test pins at the centre of
# the north edge, scan pairs spread along the north edge.
export FP_PIN_LAYER    := met2
export FP_CENTRE_SPAN  := 40

# The stream, clock and test pins keep the places that this file records.
export FP_PIN_PLACES   := flow/pin_places.txt

# Scan pairs 0 to 11 stay where the block's twelve chains had them, spread
# evenly in FP_SCAN_SPREAD steps, and the grade's three more stand east of
# pair 11.
export FP_SCAN_SPREAD  := 12

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export PDN_RAIL_WIDTH  := 0.48
export PDN_M4_WIDTH    := 1.6
export PDN_M4_PITCH    := 27.14
export PDN_M5_WIDTH    := 1.6
export PDN_M5_PITCH    := 27.2
export PDN_MACRO_HALO  := 2.0

# The core clock trunk runs east-west on met5, on a track this far above the
# macro row, between two straps.
export PDN_TRUNK_HEIGHT := 270

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains are ordered by location in rows of SCAN_ROW_HEIGHT um, and never
# end on a flop named like SCAN_FIRST_STAGE (a synchronizer's first stage).
export SCAN_CHAINS      := 15
export SCAN_MAX_LENGTH  := 1000
export SCAN_FIRST_STAGE := *stage1_q*
export SCAN_ROW_HEIGHT  := 20

# Each scan port has a buffer at its pin, and each scan output an AND with
# scan_en ahead of it.
export SCAN_PORT_BUFFER := sky130_fd_sc_hd__buf_4
export SCAN_OUT_GATE    := sky130_fd_sc_hd__and2_1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_SDC       := constraints/sardinella_epic_flow.sdc

# The output FIFO's read multiplexer and its buffers crowd the column under
# pi's tap, beside the word array: about 6,000 cells in 200 x 500 um. With
# the density at 0.62, or with only one of a density of 0.56 and
# routability-driven placement, some builds left thousands of shorts there
# that the router could not clear (runs 58, 62 and 63). With both, the
# global route's overflow fell from 28,678 to 16,211 tracks on release
# 2.2's netlist and the column routed clean (run 65).
export PLACE_DENSITY   := 0.56

# Output FIFO word array: blocks of four flops a row round each local gate,
# 16 to an array row, 10 um and one row apart, centred on pi's trunk tap
export PLACE_WORD_GATES         := u_output_fifo.*.u_gate.u_cell
export PLACE_WORD_FLOPS_PER_ROW := 4
export PLACE_WORD_COLUMNS       := 16
export PLACE_WORD_GAP_X         := 10
export PLACE_WORD_GAP_ROWS      := 1
export PLACE_SIGNAL_LAYERS := met1-met4
export PLACE_CLOCK_LAYERS  := met3-met5

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups of spare cells for a metal-only change, added after global
# placement. Each region gets one group for every SPARE_GROUP_CELLS of its
# cells, rounded, and at least one; so does the ungated logic outside the
# regions (seq). A group holds the mix (cell:count) and one tie cell, whose
# low output holds every input, the flops' clock and reset included.
export SPARE_PREFIX      := spare
export SPARE_REGIONS     := iw sg fft pi in out
export SPARE_UNGATED     := seq
export SPARE_GROUP_CELLS := 1000
# The 85 MHz grade keeps release 1.2's 43 groups (559 spares), region by
# region, whatever the repairs add to the regions.
export SPARE_GROUPS      := iw:4 sg:3 fft:23 pi:7 in:2 out:1 seq:3
export SPARE_MIX         := sky130_fd_sc_hd__nand2_2:2 sky130_fd_sc_hd__nor2_2:2 sky130_fd_sc_hd__inv_2:2 \
                            sky130_fd_sc_hd__a21oi_2:1 sky130_fd_sc_hd__o21ai_2:1 sky130_fd_sc_hd__xor2_2:1 \
                            sky130_fd_sc_hd__mux2_2:1 sky130_fd_sc_hd__dfrtp_2:2
export SPARE_TIE         := sky130_fd_sc_hd__conb_1

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

# The regional gates and the ungated taps hang on a met5 trunk of four
# arms, NAME:TAPS:STAGES, each a chain of inverters fed by the stem at the
# foot of the drop, or by the root mux itself where the entry ends in :mux.
# Each ungated tap takes the core root's registers whose names match its
# pattern, the last one the rest.
export TRUNK_ROOT_MUX  := sky130_fd_sc_hd__mux2_8
export TRUNK_STEM      := sky130_fd_sc_hd__clkinv_16
export TRUNK_DRIVER    := sky130_fd_sc_hd__clkinv_16
export TRUNK_ARMS      := east:pi,output:2:mux west:fft,sg:1 far_west:iw,input:3 seq:sequencer:3
export TRUNK_LAYERS    := met5
export TRUNK_GATES     := u_gate_iw u_gate_sg u_gate_fft u_gate_pi
# The grade's taps keep release 1.2's places, so that the trunk and its
# route stay as released while the regions' registers move.
export TRUNK_TAP_X     := iw:409.86 sg:1519.38 fft:1882.78 pi:3258.18 input:517.50 \
                          output:2900.76 sequencer:1129.76
export TRUNK_REGION_DRIVER := sky130_fd_sc_hd__clkinv_16
# The ECO stage may make a region's driver smaller, in this order, to
# balance a region that is early by less than one balance stage.
export TRUNK_DRIVE_SIZES   := sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4
export TRUNK_TAP       := sky130_fd_sc_hd__clkbuf_4
export TRUNK_UNGATED   := input:u_input_fifo.* output:u_output_fifo.* sequencer:*

# Each SRAM's write clock pin gets a chain of three buffers of its own from
# its region's gate, quicker than the region's tree, and balance stages
# bring it up to the tree.
export TRUNK_FEED_PIN     := clk0
export TRUNK_FEED_FIRST   := sky130_fd_sc_hd__clkbuf_8
export TRUNK_FEED_BUFFER  := sky130_fd_sc_hd__clkbuf_16
export TRUNK_FEED_STAGES  := 3

# Balance stages ahead of the faster taps, each a cell and its delay at the
# slow corner in ns with a light load, guessed low. They are buffers like
# the trees' own, so their delay follows the corner as the trees' does.
export TRUNK_PADS      := sky130_fd_sc_hd__clkbuf_4:0.25

# The input and output roots move into their own domain's region, next to
# the clock pin, and scan_clk reaches them through a buffer each. A clock
# pin further than the reach (um) from its root gets a buffer by the pin.
export TRUNK_DOMAIN_MUXES := u_mux_in:in u_mux_out:out
export TRUNK_SCAN_BUFFER  := sky130_fd_sc_hd__clkbuf_8
export TRUNK_PORT_REACH   := 100
export TRUNK_SCAN_REACH   := 1000

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Leaves aim at a clock slew of CTS_MAX_SLEW ns at the slow corner, which
# gives about 0.11 ns at the typical corner before routing. The routed leaf
# wires add about 0.02 ns there: at an aim of 0.20 a trial build reached
# 0.150 ns on the output FIFO's words, the sign-off limit. Inverters among
# the tree's cells take a level about 0.15 ns faster than buffers of the
# same size.
export CTS_BUFFERS     := sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
export CTS_MAX_SLEW    := 0.16
export CTS_MAX_SKEW    := 0.25
# No balance stage may make a tap's latest sink later than the latest of
# all. The grade's pi region is the latest and lies near the 3.5 ns limit,
# and 0.04 ns of room let sg's latest pass pi's (run 39).
export CTS_BALANCE_TOLERANCE := 0.0

# The clock-tree stage balances on estimated wires to this much under the
# slowest tap, and the ECO stage makes up the rest on extracted wires, so
# that no balance stage chosen before routing ends up as the latest sink.
export CTS_BALANCE_RESERVE := 0.15
export CTS_CLOCK_LAYERS := met3-met4

# Each gated region's tree is built by the flow as a tree of inverters, by
# recursive bisection of its sinks into leaves of about CTS_TREE_LEAF_SINKS.
export CTS_TREE_CELL         := sky130_fd_sc_hd__clkinv_16
export CTS_TREE_LEAF_CELL    := sky130_fd_sc_hd__clkinv_8
export CTS_TREE_LEAF_SINKS   := 18

# pi's flops other than the FIFO's words lie spread over the region, so its
# leaves take fewer of them: with 18 their slew reached 201 ps at the
# typical corner (run 54), and with 7 the estimate is 134 ps.
export CTS_REGION_LEAF_SINKS := pi:7

# The output FIFO's words each sit behind a local gate. The gate drives a
# clkbuf_16 for the word's 32 flops, because the gate alone reaches the
# 0.150 ns clock slew limit at 47 fF at the typical corner, and the flops
# bring 57 fF before any wire. The gates take the clock through four
# levels of clkinv_16 from the regional gate, 13 or 14 gates on each last
# one, which keeps the gates' own clock pins under the slew limit.
export CTS_LOCAL_GATES       := u_output_fifo.*.u_gate.u_cell
export CTS_LOCAL_DRIVER      := sky130_fd_sc_hd__clkbuf_16
export CTS_WORD_SINKS        := 32
export CTS_TREE_GATE_CELL    := sky130_fd_sc_hd__clkinv_16
export CTS_TREE_GATE_FANOUTS := 1 2 3 2
export CTS_REGION_PAD        := sky130_fd_sc_hd__clkbuf_16

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Margins on the limits cover the extracted wires' extra load.
export REPAIR_SETUP_MARGIN := 0.10
export REPAIR_HOLD_MARGIN  := 0.10
export REPAIR_SLEW_MARGIN  := 20
export REPAIR_CAP_MARGIN   := 20
export REPAIR_PORT_BUFFER  := sky130_fd_sc_hd__buf_4
export REPAIR_PORT_HOLD_GUARD := 0.40

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity taken off met1 to met4 for the router's own use. The flow runs
# no antenna repair of its own before or during routing: with only the
# router's own repair in detailed routing, run 55's layout had no net that
# sign-off's antenna check flags, where a 75% ratio margin had put in 13,651
# diodes. The antenna stage still checks the routed layout as sign-off does
# and mends what it finds. A margin here would bring the repair back.
export ROUTE_ADJUSTMENT     := 0.45 0.35 0.15 0.10
export ROUTE_ANTENNA_MARGIN :=
export ROUTE_SRAM_GATE_AREA := 0.06

# Detailed routing starts only with no overflow and at most this much of
# setup or hold missing at global route, in ns.
export ROUTE_MAX_MISS       := 0.15

# Margins of the ECO repair on extracted wires after routing, in ns.
export ROUTE_SETUP_MARGIN   := 0.05
export ROUTE_HOLD_MARGIN    := 0.05

# Rounds of balancing on extracted wires in the ECO stage.
export ROUTE_BALANCE_ROUNDS := 2

# A region driver made smaller by that balancing is kept only while the slew
# at its loads, on the slow corner's extracted wires, stays under this, in
# ns: the 0.75 ns limit less 20%. A clkinv_4 on the fft gate's two 420 um
# arms gave 0.835 ns at sign-off (run 66).
export ROUTE_DRIVE_MAX_SLEW := 0.60

# A clock sink farther than this from its leaf driver, in um, moves to the
# nearest leaf under the same parent in the ECO stage. Leaves span under
# 75 um for 99% of their sinks; one sink 488 um from its leaf gave six clock
# pins 188 ps of slew at tt (run 66).
export ROUTE_LEAF_REACH := 250

# Diodes at the cell pins and buffers at the SRAM pins that sign-off's
# antenna check fails on the routed layout: the margin in percent below the
# limit, the most diodes at one pin, and the rounds of repair and routing
# before the stage gives up.
export ROUTE_ANTENNA_CHECK_MARGIN := 15
export ROUTE_ANTENNA_MAX_DIODES   := 12
export ROUTE_ANTENNA_BUFFER       := sky130_fd_sc_hd__buf_2
export ROUTE_ANTENNA_ROUNDS       := 3

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Scan, taps and repair add to the 46% of the floorplan; more than this at
# placement means the core was sized on the wrong netlist.
export CHECK_MAX_UTILIZATION := 58

# The south channel is for routing; ties and buffers at the macro pins may
# stand there, in this share of its area at most.
export CHECK_MAX_CHANNEL_DENSITY := 5

# Without a buffer tree, scan_en would drive every scan flop itself.
export CHECK_MAX_ENABLE_FANOUT := 100
