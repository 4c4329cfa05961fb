# Picture of a layout from its DEF, for documents and reviews

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, with the grid's upper layers left out so that
# the floor shows through
set power [expr {[info exists ::env(PICTURE_POWER)] && $::env(PICTURE_POWER)}]
set options [list \
    {Layers/M8 false} {Layers/V8 false} {Layers/M9 false} {Layers/V9 false} \
    {Instances/Physical/* false} \
    [list Nets/Power $power] [list Nets/Ground $power]]
set arguments {}
foreach option $options {
    lappend arguments -display_option $option
}
# Microns a pixel; the documents take a coarser one
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$arguments $::env(PICTURE_PNG)
