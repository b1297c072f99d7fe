# ==============================================================================
# settings.tcl  Layout flow settings by stage
# ==============================================================================

proc setting_from_env {name fallback} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $fallback
}

# ---- Design and kit ----------------------------------------------------------

set design_name            scd
set flow_dir               [setting_from_env FLOW_DIR build/flow]
set synth_netlist          [setting_from_env SYNTH_NETLIST build/synth/scd.v]
set constraints_dir        [setting_from_env CONSTRAINTS_DIR constraints]

set platform_dir           $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef               $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef               $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set track_script           $platform_dir/make_tracks.tcl
set rc_script              $platform_dir/setRC.tcl
set cell_lib_dir           $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

set sram_master            sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef               $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram_master.lef
# The kit's SRAM view caps address and mask slew at 0.04 ns, which no cell
# meets, so timing reads a run-time copy with the cap raised.
set sram_lib               $flow_dir/kit/${sram_master}_TT_1p8V_25C.lib

# corner  role
set corners {
    ss_100C_1v60  slow
    tt_025C_1v80  typical
    ff_n40C_1v95  fast
}
set timing_corner          ss_100C_1v60
set timing_mode            func

set power_net              VPWR
set ground_net             VGND
set power_pins             {^(VPWR|VPB|vccd1)$}
set ground_pins            {^(VGND|VNB|vssd1)$}

set dont_use_cells {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}

# ---- Floorplan ---------------------------------------------------------------

set site_name              unithd
set utilization            0.45
set utilization_tolerance  0.01
set aspect_ratio           1.6
# die outline at RTL freeze (um)
set frozen_outline         {2242.04 1400.80}

# ---- Macro arrangement -------------------------------------------------------

# Each arrangement sets the macro slots, the channel and gap widths, the unit
# regions, the pin rows and the utilization that the layout is built at.
#   centre    the logic court in the middle of the array, the eight macros
#             round it with every read port facing the court or a channel
#             that opens into it (release 1.2)
#   east      the logic court at the east end of the middle row (release
#             1.1), built at 30%, since the middle-column cut carries too
#             many nets on the 45% outline
#   edges     the centre arrangement with the spike link on the west edge and
#             the bank ports on the east edge (a candidate)
#   mirrored  the centre arrangement with the east column mirrored (a
#             candidate of the channel plan)
#   weights   the court in the middle with the four weight banks beside it
#             and the pointer and list banks in the corners (a candidate)
#   east_free the east array with its units free at a density of 0.60 and
#             the edge channels of the centre arrangement (a candidate)
#   centre_band
#             the centre court with the bank queues in a band along the east
#             edge beside their pins (a candidate)
#   mirrored_band
#             centre_band with the east column mirrored, so that its read
#             address faces the court and its port-0 control the band
#             (a candidate)
#   weights_band
#             centre_band with only weight banks in the east column and the
#             second list bank north of the court (a candidate)
#   court_east
#             release 1.1's array on port 0 alone, the court at the east end
#             of the middle row, each macro turned so that its pins face the
#             court or an inner gap, and its pin-free sides the core edge
#   court_centre
#             the same on port 0 alone with the court in the middle and the
#             queues in a band along the east edge (a candidate)
#   court_pairs
#             court_east with the north and middle rows facing each other
#             across channel A and the west and middle columns across gap
#             1/2 (a candidate)
set arrangements           {centre east edges mirrored weights east_free centre_band mirrored_band weights_band
                            court_east court_centre court_pairs}
set arrangement            [setting_from_env FLOORPLAN court_centre]
if {$arrangement ni $arrangements} {
    error "arrangement '$arrangement' is not one of: $arrangements"
}

# An arrangement is chosen by the channel plan only if no cut carries more
# nets than this share of its usable tracks and no unit region is denser than
# the densest region that routed on the 30% layout.
set channel_plan_cut_share      0.85
set channel_plan_region_density 0.74

# SRAM top edges sit this far above a multiple of the pitch; 2.5 and 3.6 um
# overflowed in global routing.
set sram_edge_pitch        6.9
set sram_edge_window       {0.8 1.5}

# The table wrappers' pin registers, in every arrangement's unit regions
# Port 1 is tied off. Each of its inputs is wired to a tie cell beside the
# macro and its read data stays unconnected, so that a macro needs no signal
# routing on its port-1 sides beyond those short tie wires.
set sram_port1_pins        {^(clk1|csb1|addr1\[\d+\]|dout1\[\d+\])$}
set sram_tied_pins         {^(clk1|csb1|addr1\[\d+\])$}

set sram_pin_groups {
    sram_p0   {u_sram_p0\..*}         pins
    sram_p1   {u_sram_p1\..*}         pins
    sram_l0   {u_sram_l0\..*}         pins
    sram_l1   {u_sram_l1\..*}         pins
    sram_w0   {u_sram_w0\..*}         pins
    sram_w1   {u_sram_w1\..*}         pins
    sram_w2   {u_sram_w2\..*}         pins
    sram_w3   {u_sram_w3\..*}         pins
}

# Macro slots: slot  row  column  orientation. In R0 the macro has port 1's
# read data on its north edge, port 1's address on its east edge, port 0's
# data on its south edge and port 0's control on its west edge.
#
# Unit regions: units by data flow, each fenced into its region for global
# placement. Regions are given by bands: rows s S B M A N n from south to
# north, and columns w c1 g12 c2 g23 c3 e from west to east. @x0-x1 and
# /y0-y1 take a share of the band, | joins rectangles. The wrappers' pin
# registers stay free, beside the macro pins that they drive or capture.
#
# Pin rows: interface  edge  anchor  [banks]. The APB row holds the APB and
# scan pins and both clocks and resets; it and the bank rows on the north and
# south edges are centred on their gap, the spike link on its slot, and a
# bank row on a side edge that names two channels spreads over them.

switch -- $arrangement {
    court_east - court_centre - court_pairs {
        # court_centre routes in detail at 35% with two placement seeds
        # (runs CY35 and CY35S2), and at 36% the second seed overflowed in
        # global routing (run CY36S2); court_east overflows at 33% (runs
        # CG33, CG33S2).
        set layout_utilization [setting_from_env LAYOUT_UTILIZATION 0.35]
        # With port 1 tied off, every macro needs only its port-0 sides, so
        # the outer gaps and edge channels keep just the track that reaches
        # port 1's chip select, and channels A and B and the inner gaps take
        # the rest.
        set channel_first      {5 70 70 5}
        switch -- $arrangement {
            court_east {
                set gap_first  {6 90 90 6}
                # L1's control faces gap 1/2 beside the sequencer, and its
                # data channel B, so that the two list words meet the
                # expander at the middle of gap 1/2 from both channels.
                set macro_slots {
                    P0  {north  west    MY}
                    W2  {north  middle  MY}
                    W0  {north  east    R0}
                    L0  {middle west    R180}
                    L1  {middle middle  R0}
                    P1  {south  west    R180}
                    W3  {south  middle  R180}
                    W1  {south  east    MX}
                }
            }
            court_pairs {
                set gap_first  {6 110 70 6}
                set macro_slots {
                    P0  {north  west    MY}
                    W2  {north  middle  R0}
                    W0  {north  east    R0}
                    L0  {middle west    R180}
                    L1  {middle middle  MX}
                    P1  {south  west    R180}
                    W3  {south  middle  MX}
                    W1  {south  east    MX}
                }
            }
            court_centre {
                set gap_first  {6 50 40 160}
                set macro_slots {
                    P0  {north  west    MY}
                    W2  {north  middle  MY}
                    W0  {north  east    R0}
                    L0  {middle west    R180}
                    L1  {middle east    R0}
                    P1  {south  west    R180}
                    W3  {south  middle  R180}
                    W1  {south  east    MX}
                }
            }
        }
        if {$arrangement eq "court_centre"} {
            # As centre_band: the expander and aligner in the court between
            # the list and weight banks' data, and the queues in the band
            # along the east edge. Each queue, with the crossbar selection
            # that feeds it, is fenced into its own sixteenth of the band
            # beside its pins. Fenced as one, the placer drew the selection
            # of the middle banks together between the mouths of channels A
            # and B, where detailed routing stopped with 4,519 violations in
            # 40 by 70 um (run CV34).
            set bank_groups {}
            for {set bank 0} {$bank < 16} {incr bank} {
                lappend bank_groups bank$bank "g_bank\\\[$bank\\\]\\..*" \
                    [format "s..n:e/%.4f-%.4f" [expr {(15 - $bank) / 16.0}] [expr {(16 - $bank) / 16.0}]]
            }
            set place_groups [concat $sram_pin_groups {
                spike     {u_spike_in\..*}        ~A:c1@0-0.15
                pointer   {u_pointer\..*}         ~A:g12|M:g12/0.6-1
                list      {u_list_seq\..*}        ~M:g12/0-0.6|B:g12
                expander  {u_expander\..*}        ~B..A:c2@0-0.45
                align     {u_weight_align\..*}    ~B..A:c2@0.45-1|B..A:g23
                ctrl      {u_ctrl\..*}            ~N:g12
                apb       {u_apb\..*}             ~N:g12
                resets    {u_\w+_reset\..*}       ~N:g12
            } $bank_groups]
            set trunk_bands    {A B g12 e}
            set pin_rows {
                {apb    north  {gap 1/2}}
                {spike  west   {channel A..channel A}}
                {bank   east   {south edge..north edge}  0-15}
            }
        } else {
            # The pointer and the sequencer sit in gap 1/2 beside the
            # pointer and list banks' control pins, and the expander in gap
            # 2/3, so that only the list words cross the middle column. The
            # aligner and the queues fill the court, the aligner beside the
            # four weight banks' data and the queues beside their pins.
            set place_groups [concat $sram_pin_groups {
                spike     {u_spike_in\..*}        ~A:c1@0-0.15
                pointer   {u_pointer\..*}         A:g12|M:g12/0.6-1
                list      {u_list_seq\..*}        B:g12|M:g12/0-0.6
                expander  {u_expander\..*}        M:g23|A:g23|B:g23|N:g23/0-0.3|S:g23/0.7-1
                align     {u_weight_align\..*}    M:c3@0-0.35|A:c3@0-0.4|B:c3@0-0.4
                queues    {g_bank\[\d+\]\..*}     M:c3@0.35-1|M:e|A:c3@0.4-1|B:c3@0.4-1
                ctrl      {u_ctrl\..*}            ~N:g12
                apb       {u_apb\..*}             ~N:g12
                resets    {u_\w+_reset\..*}       ~N:g12
            }]
            set trunk_bands    {A B g12 g23}
            set pin_rows {
                {apb    north  {gap 1/2}}
                {spike  west   {channel A..channel A}}
                {bank   east   {channel B..channel A}  0-15}
            }
        }
    }
    east_free {
        set layout_utilization [setting_from_env LAYOUT_UTILIZATION 0.30]
        set channel_first      {28 48 61 28}
        set gap_first          {22 60 50 60}
        set macro_slots {
            P0  {north  west    MX}
            W2  {north  middle  MX}
            W0  {north  east    MX}
            L0  {middle west    R0}
            L1  {middle middle  R0}
            P1  {south  west    R0}
            W3  {south  middle  R0}
            W1  {south  east    R0}
        }
        set place_groups [concat $sram_pin_groups {
            spike     {u_spike_in\..*}        ~M:w
            pointer   {u_pointer\..*}         ~M:g12/0.5-1
            list      {u_list_seq\..*}        ~M:g12/0-0.5
            expander  {u_expander\..*}        ~M:c3@0-0.3|M:g23
            align     {u_weight_align\..*}    ~M:c3@0.3-0.42|A:c3/0-0.75|B:c3/0.25-1
            queues    {g_bank\[\d+\]\..*}     ~M:c3@0.42-1|B..A:e@0.2-1|N:e@0.2-1/0-0.35|S:e@0.2-1/0.65-1
            ctrl      {u_ctrl\..*}            ~N:g23
            apb       {u_apb\..*}             ~N:g23
            resets    {u_\w+_reset\..*}       ~N:g23
        }]
        set trunk_bands        {A B g23}
        set pin_rows {
            {apb    north  {gap 2/3}}
            {spike  west   L0}
            {bank   east   {channel B..channel A}  0-15}
        }
    }
    centre_band - mirrored_band - weights_band {
        # With the queues fenced into the band, global routing is clean up
        # to 32% with two placement seeds (runs BE32 and BE32S2; 33%
        # overflowed), but detailed routing left 5,180 violations at 32%
        # (run R33) and 2,122 at 31% (run X31), and none at 30% (run X30).
        set layout_utilization [setting_from_env LAYOUT_UTILIZATION 0.30]
        # The east gap is the queue band. Gap 2/3 keeps only the port-0
        # control of the east column (centre_band) or its read address
        # (mirrored_band), and gap 1/2 the sequencers and control.
        # Channels A and B carry the crossbar lanes and the east column's
        # read data across the east column to the band, and the edge channels
        # only the write bus, so A and B take the height.
        set channel_first      {24 60 68 24}
        set gap_first          {16 60 30 140}
        if {$arrangement eq "weights_band"} {
            set macro_slots {
                P0  {north  west    MX}
                L1  {north  middle  MX}
                W2  {north  east    MX}
                L0  {middle west    R0}
                W0  {middle east    R0}
                P1  {south  west    R0}
                W3  {south  middle  R0}
                W1  {south  east    R0}
            }
        } elseif {$arrangement eq "centre_band"} {
            # L1 is turned MX, so that its read port faces channel B and
            # channel A over the east column carries only W0's (run C30).
            set macro_slots {
                P0  {north  west    MX}
                W2  {north  middle  MX}
                W0  {north  east    MX}
                L0  {middle west    R0}
                L1  {middle east    MX}
                P1  {south  west    R0}
                W3  {south  middle  R0}
                W1  {south  east    R0}
            }
        } else {
            set macro_slots {
                P0  {north  west    MX}
                W2  {north  middle  MX}
                W0  {north  east    R180}
                L0  {middle west    R0}
                L1  {middle east    MY}
                P1  {south  west    R0}
                W3  {south  middle  R0}
                W1  {south  east    MY}
            }
        }
        # The spike register sits beside its pins on the west edge, the
        # sequencers between the pointer and list banks' address pins, the
        # expander and aligner in the court, and each bank queue in the band
        # beside its pins. The queues, with the crossbar selection that feeds
        # them, are fenced into the band clear of the east column's address
        # pins: left free, the crossbar straddled the band's edge and 742
        # nets crossed it against 693 tracks (run BD29S2).
        set place_groups [concat $sram_pin_groups {
            spike     {u_spike_in\..*}        ~M:w
            pointer   {u_pointer\..*}         ~S:g12/0.5-1|B:g12
            list      {u_list_seq\..*}        ~M:g12/0-0.4
            expander  {u_expander\..*}        ~B..A:c2@0-0.45
            align     {u_weight_align\..*}    ~B..A:c2@0.45-1|B..A:g23
            queues    {g_bank\[\d+\]\..*}     s..n:e@0.1-1
            ctrl      {u_ctrl\..*}            ~M:g12/0.4-1|A:g12|N:g12/0-0.5
            apb       {u_apb\..*}             ~M:g12/0.4-1|A:g12|N:g12/0-0.5
            resets    {u_\w+_reset\..*}       ~M:g12/0.4-1|A:g12|N:g12/0-0.5
        }]
        set trunk_bands        {A B M g12 e}
        # Each bank's pins are beside its queue, bank 0 northmost, spread
        # over the full height of the band.
        set pin_rows {
            {apb    north  {gap 1/2}}
            {spike  west   L0}
            {bank   east   {south edge..north edge}  0-15}
        }
    }
    east {
        # The middle-column cut needs more tracks than the 45% outline has
        # (channel plan), so this arrangement is built at the highest
        # utilization that routed with the channel plan's regions (run W30;
        # 31% and more overflowed).
        set layout_utilization [setting_from_env LAYOUT_UTILIZATION 0.30]
        # south edge, channel B, channel A, north edge (um); the edge channels
        # carry the write bus of three macros each
        set channel_first      {21 48 61 21}
        # west gap, gap 1/2, gap 2/3, east gap (um)
        set gap_first          {22 60 50 60}
        set macro_slots {
            P0  {north  west    MX}
            W2  {north  middle  MX}
            W0  {north  east    MX}
            L0  {middle west    R0}
            L1  {middle middle  R0}
            P1  {south  west    R0}
            W3  {south  middle  R0}
            W1  {south  east    R0}
        }
        set place_groups [concat $sram_pin_groups {
            spike     {u_spike_in\..*}        M:w
            pointer   {u_pointer\..*}         M:g12/0.5-1
            list      {u_list_seq\..*}        M:g12/0-0.5
            expander  {u_expander\..*}        M:c3@0-0.3|M:g23
            align     {u_weight_align\..*}    M:c3@0.3-0.42|A:c3/0-0.75|B:c3/0.25-1
            queues    {g_bank\[\d+\]\..*}     M:c3@0.42-1|B..A:e@0.2-1|N:e@0.2-1/0-0.35|S:e@0.2-1/0.65-1
            ctrl      {u_ctrl\..*}            N:g23
            apb       {u_apb\..*}             N:g23
            resets    {u_\w+_reset\..*}       N:g23
        }]
        # bands that carry a clock trunk, three tracks each
        set trunk_bands        {A B g23}
        # APB and scan sit over the gap beside the control logic in the court,
        # close enough that the row stays near the width of the gap.
        set pin_rows {
            {apb    north  {gap 2/3}}
            {spike  west   L0}
            {bank   east   {channel B..channel A}  0-15}
        }
    }
    centre - edges - mirrored - weights {
        # The 45% outline overflows in global routing with this arrangement
        # too; 36% is the highest utilization that routed clean after the
        # repair on global routes (runs of the outline search, 37% overflowed).
        set layout_utilization [setting_from_env LAYOUT_UTILIZATION 0.36]
        # The outer gaps carry only the port-0 control of the west column and
        # the port-1 address of the east column, so the inner gaps beside the
        # court take the width. The edge channels carry the write bus of the
        # north and south rows beside the pin rows at the mouths of the inner
        # gaps.
        set channel_first      {28 46 56 28}
        set gap_first          {20 76 76 20}
        switch -- $arrangement {
            centre - edges {
                set macro_slots {
                    P0  {north  west    MX}
                    W2  {north  middle  MX}
                    W0  {north  east    MX}
                    L0  {middle west    R0}
                    L1  {middle east    R0}
                    P1  {south  west    R0}
                    W3  {south  middle  R0}
                    W1  {south  east    R0}
                }
            }
            mirrored {
                # the east column mirrored, so that its port-1 address faces
                # the court and its port-0 control the east gap
                set macro_slots {
                    P0  {north  west    MX}
                    W2  {north  middle  MX}
                    W0  {north  east    R180}
                    L0  {middle west    R0}
                    L1  {middle east    MY}
                    P1  {south  west    R0}
                    W3  {south  middle  R0}
                    W1  {south  east    MY}
                }
            }
            weights {
                set macro_slots {
                    P0  {north  west    MX}
                    W2  {north  middle  MX}
                    L0  {north  east    MX}
                    W0  {middle west    R0}
                    W1  {middle east    R0}
                    P1  {south  west    R0}
                    W3  {south  middle  R0}
                    L1  {south  east    R0}
                }
            }
        }
        # The sequencers sit in the west inner gap between the pointer and
        # list banks' address pins, the expander, the aligner and the queues
        # across the court from west to east with the aligner and queues in
        # the channels beside it, the queues up the east inner gap to the
        # bank pins, and the control and APB logic under the APB pins.
        set place_groups [concat $sram_pin_groups {
            spike     {u_spike_in\..*}        ~S:g12/0.8-1
            pointer   {u_pointer\..*}         ~S:g12/0.3-0.8
            list      {u_list_seq\..*}        ~B:g12|M:g12/0-0.25
            expander  {u_expander\..*}        ~B..A:c2@0-0.27
            align     {u_weight_align\..*}    ~B..A:c2@0.27-0.61
            queues    {g_bank\[\d+\]\..*}     ~B..A:c2@0.61-1|B..A:g23|A:c3@0-0.65|B:c3@0-0.65|N:g23/0-0.5|S:g23/0.5-1
            ctrl      {u_ctrl\..*}            ~M:g12/0.25-1|A:g12
            apb       {u_apb\..*}             ~M:g12/0.25-1|A:g12
            resets    {u_\w+_reset\..*}       ~M:g12/0.25-1|A:g12
        }]
        set trunk_bands        {A B M g12 g23}
        # Each bank row is in bank order from the west. Rows that keep bank
        # order along the whole south edge overflowed in global routing
        # (runs F36, F36R, G34 and G35).
        set pin_rows {
            {apb    north  {gap 1/2}}
            {bank   north  {gap 2/3}  0-5}
            {bank   south  {gap 2/3}  6-11}
            {spike  south  {gap 1/2}}
            {bank   south  {gap 1/2}  12-15}
        }
        if {$arrangement eq "edges"} {
            # the specification's first pin edges, for the channel plan
            set pin_rows {
                {apb    north  {gap 1/2}}
                {spike  west   L0}
                {bank   east   {channel B..channel A}  0-15}
            }
        }
    }
}

# x y (um), placement only
set macro_halo             {4.0 4.0}
set row_min_width          14.0
set tap_cell               sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance           14

# ---- Pins --------------------------------------------------------------------

set pin_layer_north        met2
set pin_layer_side         met3
# The court arrangements' APB row stands over gap 1/2 at every met2 track, so
# that it stays within the gap. At 0.92 um it was 107.6 um wide against 57 um
# of gap, and global routing overflowed where its nets turned in the north
# edge channel over P0 and W2 (runs CW34, CW34S2).
set pin_pitch_north        [expr {[string match court_* $arrangement] ? 0.46 : 0.92}]
# Empty pin places round each clock and its reset in that row. At every
# track the double-width pclk trunk found no room beside its neighbours and
# stayed narrowed after sixteen rounds of the trunk repair (run CY35).
set clock_pin_space        [expr {[string match court_* $arrangement] ? 5 : 0}]
set pin_pitch_west         2.72
# empty pin places between two banks in a bank row
set bank_pin_gap           1

# ---- Power grid --------------------------------------------------------------

set rail_layer             met1
set rail_width             0.48

# met4 straps go in VGND VPWR pairs over the channels of each column and in
# every gap that has rows, since nothing else feeds a row piece in a gap.
set strap_layer            met4
set strap_width            1.6
set strap_spacing          2.0
set strap_pitch            54.28

set mesh_layer             met5
set mesh_width             1.6
set mesh_pitch             27.2
set mesh_offset            13.6
set macro_grid_halo        {2.0 2.0 2.0 2.0}

# IR-drop estimate; cut resistances (ohm) are the kit's nominal technology
# LEF values, which the flow's technology LEF leaves out.
set sram_power_w           0.005
set supply_v               1.8
set ir_drop_limit          0.03
set cut_resistance         {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# ---- Scan --------------------------------------------------------------------

# flop or clock gate -> scan twin
set scan_swap_pattern      {^(sky130_fd_sc_hd__)(df|edf|dlclkp)}
set scan_swap_replacement  {\1s\2}
set scan_flop_pattern      {^sky130_fd_sc_hd__s(df|edf)}
set clock_gate_pattern     {^sky130_fd_sc_hd__s?dlclkp_}
set clock_pass_pattern     {^sky130_fd_sc_hd__(clk)?(buf|inv|dlygate|dlymetal)}
set tie_cell_pattern       {^sky130_fd_sc_hd__conb_}
set tie_cell               sky130_fd_sc_hd__conb_1

set scan_enable_port       scan_en
set scan_mode_port         scan_mode
set scan_in_port           scan_in
set scan_out_port          scan_out
# clock port  chains
set scan_chains            {clk 7 pclk 1}
set sync_modules           {scd_sync scd_reset_sync}
set sync_flop_pattern      {stage[12]}
# band height of the serpentine that orders flops by place (um)
set scan_band_height       40.0

# ---- Spare cells -------------------------------------------------------------

# master  count in each cluster
set spare_cluster {
    sky130_fd_sc_hd__dfrtp_1   1
    sky130_fd_sc_hd__dfxtp_1   1
    sky130_fd_sc_hd__nand2_1   2
    sky130_fd_sc_hd__nor2_1    2
    sky130_fd_sc_hd__and2_1    1
    sky130_fd_sc_hd__or2_1     1
    sky130_fd_sc_hd__inv_2     1
    sky130_fd_sc_hd__mux2_1    1
    sky130_fd_sc_hd__buf_2     1
    sky130_fd_sc_hd__clkbuf_2  1
}
# region  clusters (sram for each macro)
set spare_regions {
    court       10
    band        11
    channel_a   3
    channel_b   3
    sram        1
}
# macro pins that a macro's own cluster stands beside
set spare_sram_pins        {clk0 csb0 web0}
# share of the placed cells under which the floorplan check fails
set spare_share_floor      0.009

# ---- Placement ---------------------------------------------------------------

set signal_layers          met1-met4
set clock_layers           met3-met4
# The east arrangement packs its fenced units to 0.80. The centre
# arrangement leaves its units free and spreads them to 0.60, since fenced
# units overflowed there in global routing.
set place_density          [setting_from_env PLACE_DENSITY [expr {$arrangement eq "east" ? 0.80 : 0.60}]]
# 0 places the units without their regions' fences
set place_fences           [setting_from_env PLACE_FENCES 1]
set place_timing_driven    1
# The 35% layout is built on the second placement seed. On the first the
# routed repair's reroutes detoured round the mouth of channel A, and the
# collision stall path to the aligner's tail_old registers missed setup by
# 0.42 ns (run R37); the second closed with +0.385 ns (run CZ35S2).
set place_seed             [setting_from_env PLACE_SEED [expr {$arrangement eq "court_centre" ? 2 : 1}]]
set mouth_blockages        1
set mouth_blockage_depth   30.0
# Width (um) of a soft blockage along the band's west edge, from channel B
# to channel A, where the lanes and the east column's pins leave the channels
# and turn north and south to their queues. Detailed routing stopped with most
# of its violations there, at the mouth of channel A (runs CW34, CW34S2).
set band_keepout_width     [setting_from_env BAND_KEEPOUT [expr {$arrangement eq "court_centre" ? 30.0 : 0.0}]]
# master  left  right (sites)
set placement_padding      {sky130_fd_sc_hd__conb_1 1 1}

# ---- Timing report -----------------------------------------------------------

set report_path_count      20

# ==============================================================================
# Clock tree, routing and finish
# ==============================================================================

# ---- Timing scenes -----------------------------------------------------------

# Shift mode is timed beside the functional one, so that the scan paths get
# hold repair after the tree.
set scene_modes            {func shift}

# ---- Clock tree --------------------------------------------------------------

set clock_ports            {clk pclk}
set clock_max_skew         0.20
# Slew aim of the tree builder at the register clock pins at the slow
# corner, which it doubles at the inputs of its own buffers. At 0.16 ns the
# tree had about 190 trunk nets, and the trunk repair did not finish on
# either seed (runs CK35 and CK35S2); at 0.19 ns it has 112, and the routed
# repair brings every clock pin under the limit (run TN35S2).
set clock_sink_slew        [setting_from_env CLOCK_SINK_SLEW 0.19]
set clock_cluster_size     24
# The SRAM clock pins lie across the halo from the rows, where a shared leaf
# net gave them 0.18 ns at the typical corner, so each gets a driver of its own.
set sram_clock_buffer      sky130_fd_sc_hd__clkbuf_8
set clock_trunk_rule       clock_trunk
# layer  width and spacing (times the layer's default)
set clock_trunk_widths     {met3 2 met4 2}
# SRAM clock pin against its read capture registers, late side first (ns)
set sram_clock_window      {0.30 1.00}
# Slew aim at every clock net load pin at the slow corner on placement
# estimates, and the sizes and repeater that meet it
set clock_net_aim          [setting_from_env CLOCK_NET_AIM 0.30]
set clock_net_rounds       6
set clock_driver_sizes     {1 2 4 6 8 12 16}
set clock_repeater         sky130_fd_sc_hd__clkbuf_16

# ---- Timing repair -----------------------------------------------------------

set setup_margin           0.0
set hold_margin            0.12
# Share of the slew limit (percent) that the last design repair on global
# routes keeps in hand; the scan port trees came out 2% over it after
# extraction without one (run R5).
set route_slew_margin      10

# ---- Global routing ----------------------------------------------------------

# Share of each layer's capacity that global routing keeps back for the
# detailed router, set in this stage only, since the placer reads it too.
# Horizontal met1 in the channels binds. Keeping back the usual 0.45 there
# tripled the overflow on a trial outline, so met1 keeps back 0.30.
set route_layer_adjustments {met1 0.30 met2 0.30 met3 0.10 met4 0.10}
set route_congestion_rounds 50

# The SRAM view has no antenna values, so every input pin gets a gate area in
# a run-time copy of its LEF and in the database. Sign-off reads that copy.
set sram_antenna_gate_area  0.06
set sram_antenna_lef        $flow_dir/kit/$sram_master.lef
set diode_cell              sky130_fd_sc_hd__diode_2
set antenna_iterations      5
set antenna_ratio_margin    30
# Setup miss at the slow corner that still lets detailed routing start (ns).
# Global-route estimates read run W30 at -0.26 ns, and its extracted wires
# after detailed routing at +0.33 ns; the routed repair also repairs setup.
set route_setup_allowance   0.8

# ---- Detailed routing --------------------------------------------------------

set route_threads          [setting_from_env PNR_THREADS 4]
set route_bottom_layer     met1
set route_top_layer        met4
set route_end_iteration    64

# ---- Extraction --------------------------------------------------------------

# Routed parasitics are extracted as sign-off extracts them, with the kit's
# rules by corner role, the cut resistances above and the same options, so
# that each scene is timed on its own corner's wires.
set rcx_rules_dir          $::env(PDK_ROOT)/sky130A/libs.tech/openlane
# role  rules
set extraction_rules [list \
    slow     $rcx_rules_dir/rules.openrcx.sky130A.max.calibre \
    typical  $rcx_rules_dir/rules.openrcx.sky130A.nom.calibre \
    fast     $rcx_rules_dir/rules.openrcx.sky130A.min.calibre]
set extraction_options     {-max_res 50 -coupling_threshold 0.1 -cc_model 10 -context_depth 5}

# ---- Repair on the routed design ---------------------------------------------

# The constraints' data transition limit, and the share of it (percent) that
# the routed repair keeps in hand. On the nets that the flow read above
# 0.5 ns, sign-off read up to 8.4% more slew (run X2).
set data_slew_limit        0.8
# The constraints' clock transition limit, and the share (percent) that the
# flow's extraction may read over it in the routed repair's count. The
# clock transition check judges the limit on sign-off's parasitics.
set clock_slew_limit       0.4
set clock_slew_tolerance   6
# Aim of the routed repair at every clock pin on the flow's extraction,
# which reads clock pins 3 to 7% over sign-off's
set clock_eco_aim          [setting_from_env CLOCK_ECO_AIM 0.38]
set eco_slew_margin        10
# Share of each capacitance limit (percent) that the routed repair keeps in
# hand. Sign-off read an SRAM read-data net of run E36 at 28.48 fF against
# the pin's 27.56 fF, which the flow had passed.
set eco_cap_margin         10
set eco_rounds             6
# Setup slack (ns) that the routed repair keeps in hand. The flow read every
# endpoint within 3 ns of failing 0.02 to 0.36 ns below sign-off (run X2).
set eco_setup_margin       0.0

# ---- Clock trunk repair ------------------------------------------------------

# A trunk segment this close to a pin shape of its net is pin access, where
# the router may taper the rule (um). It matches the trunk listing's reach.
set trunk_pin_reach        2.5
# On the 30% layout the rounds take the narrowed trunks from 26 nets to two
# by the fourth round; the data wires beside a trunk that stays at the same
# segments are taken off in the ninth, and the last trunk is routed at the
# rule's width in the twelfth (run K17). Six rounds left 18.4 um narrowed,
# and on the 30% layout with the queue band twelve left one net of 0.4 um
# (run R34). With every narrowed net routed in one pass a round takes under a
# minute, and run RM1 still had two nets of 10.1 um going back and forth after
# sixteen rounds.
set trunk_repair_rounds    32
# Margin (um) round a narrowed segment within which its net is routed again
set trunk_repair_window    10.0
# Worst slack (ns) that the trunk reroutes may cost in any scene
set trunk_slack_tolerance  0.005

# ---- Finish ------------------------------------------------------------------

set fill_cells {
    sky130_fd_sc_hd__fill_1
    sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_8
}
# cells left out of the logical netlist
set physical_cells {
    sky130_fd_sc_hd__tapvpwrvgnd_1
    sky130_fd_sc_hd__fill_*
    sky130_fd_sc_hd__decap_*
    sky130_fd_sc_hd__diode_2
}
set klayout_tech           $platform_dir/sky130hd.lyt
set cell_gds               $platform_dir/gds/sky130_fd_sc_hd.gds
set sram_gds               $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram_master.gds

# ---- Hand-off views ----------------------------------------------------------

# Most slack (ns) that a timing model may read over flat timing at a budgeted
# port under the same budgets in the read-back. Timed at the transition of the
# port driver, run M1's models read at most +0.0011 ns.
set view_port_optimism     0.005
