# Clock trees that break the leaf rules

source flow/settings.tcl
source flow/read_corners.tcl
read_db $::env(CASE_DB)
read_sdc $sdc_file
set block [ord::get_db_block]

# Find a register clock pin on a leaf net of clk_core
set register_pin ""
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set register_pin $iterm
            break
        }
    }
}
set leaf_net [$register_pin getNet]
set leaf_buffer [[$leaf_net getFirstOutput] getInst]
set trunk_net [[$leaf_buffer findITerm A] getNet]

# Break one rule, as CASE_EDIT names it
switch $::env(CASE_EDIT) {
    none {
    }
    register_on_trunk {
        $register_pin disconnect
        $register_pin connect $trunk_net
    }
    trunk_leaf_kind {
        set trunk_buffer [[$trunk_net getFirstOutput] getInst]
        $trunk_buffer swapMaster [[ord::get_db] findMaster $cts_leaf_buffer]
    }
    sram_on_leaf {
        set macro [$block findInst u_road_mem.u_macro]
        set sram_pin [$macro findITerm A_CLK]
        [$sram_pin getNet] setDoNotTouch 0
        $sram_pin disconnect
        $sram_pin connect $leaf_net
    }
    default {
        error "clock leaves case: no edit $::env(CASE_EDIT)"
    }
}
puts "clock leaves case: $::env(CASE_EDIT) on [$leaf_net getName]"

source flow/clock_leaves.tcl
require_clock_leaves
