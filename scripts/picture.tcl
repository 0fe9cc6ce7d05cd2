source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# The final picture shows the macros, their guides and the upper grid; signal wires would hide them.
if {[info exists ::env(PICTURE_WIDTH)]} {
  save_image -width $::env(PICTURE_WIDTH) -display_option {Layers/* false} -display_option {Layers/TopMetal1 true} \
    -display_option {Layers/Metal5 true} -display_option {Instances/Physical/* false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_PNG)
} else {
  save_image -resolution 1.5 $::env(PICTURE_PNG)
}
