# Layout picture

# Usage: LEVEL=bgcal_lane DEF=build/lane/8_detail_place.def PNG=doc/images/x.png \
#   openroad -exit scripts/layout_picture.tcl  (with QT_QPA_PLATFORM=offscreen and an absolute PNG)
source flow/settings/kit.tcl
set level $::env(LEVEL)
set block_lefs {}
if {$level eq "bgcal"} {
    set lane_views [expr {[info exists ::env(LANE_VIEW_DIR)] ? $::env(LANE_VIEW_DIR) : "build/lane/routed_views"}]
    set block_lefs [list $lane_views/bgcal_lane.lef]
}

# Read the abstracts and the placed design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] { read_lef $lef }
read_def $::env(DEF)

# Draw the whole die headless, which shows cells, macros, pins and the grid
save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 900}] $::env(PNG)
