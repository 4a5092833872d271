# ============================================================================
# picture.tcl : layout picture of a saved stage
# ============================================================================

source [file dirname [info script]]/views.tcl
read_views
read_def $::env(PICTURE_DEF)

# Supply nets hide the cells, so they are left out unless asked for.
set supplies [expr {$::env(PICTURE_POWER) eq "1" ? "true" : "false"}]
save_image -width $::env(PICTURE_WIDTH) \
  -display_option [list Nets/Power $supplies] \
  -display_option [list Nets/Ground $supplies] \
  -display_option {Nets/Signal false} \
  $::env(PICTURE_PNG)
