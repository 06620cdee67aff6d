lassign $argv platform out flow_config
if {$platform eq "" || $out eq ""} {
    puts stderr "usage: tclsh make_kit.tcl PLATFORM_DIR OUT_DIR ?FLOW_CONFIG?"
    exit 2
}
set platform [file normalize $platform]
if {$flow_config eq ""} { set flow_config $platform/config.mk }
file mkdir $out

proc fail {text} {
    puts stderr "kit: $text"
    exit 1
}

# Liberty and LEF files are read whole; the compressed ones through zlib.
proc read_text {path} {
    set channel [open $path rb]
    if {[file extension $path] eq ".gz"} { zlib push gunzip $channel }
    fconfigure $channel -translation auto
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# LIBRARIES
# The kit ships one Liberty file per family, flavour and corner. Where it ships two releases
# (SIMPLE RVT at FF), the older one is taken, because it is the release that every corner shares.
set flavours {LVT L RVT R SLVT SL}
set families {AO INVBUF OA SIMPLE SEQ}
set corners {SS TT FF}

foreach corner $corners {
    set libraries($corner) {}
    foreach {flavour suffix} $flavours {
        foreach family $families {
            set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*.lib*]]
            if {![llength $found]} { fail "no $family $flavour Liberty at $corner" }
            lappend libraries($corner) [lindex $found 0]
        }
    }
}

set macros {fakeregfile_128x64 fakeram_256x64}
set macro_libraries {}
set macro_lefs {}
foreach macro $macros {
    foreach path [list $platform/lib/NLDM/$macro.lib $platform/lef/$macro.lef] {
        if {![file exists $path]} { fail "missing $path" }
    }
    lappend macro_libraries $platform/lib/NLDM/$macro.lib
    lappend macro_lefs $platform/lef/$macro.lef
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach {flavour suffix} $flavours {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
foreach path [concat [list $tech_lef] $cell_lefs] {
    if {![file exists $path]} { fail "missing $path" }
}

# CELLS OF THE KIT
set logic_cells {}
foreach path $libraries(SS) {
    lappend logic_cells {*}[regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read_text $path]]
}
set logic_cells [lsort -unique [lmap {match name} $logic_cells { set name }]]

set layout_cells {}
foreach path $cell_lefs {
    lappend layout_cells {*}[lmap {match name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read_text $path]] { set name }]
}
set layout_cells [lsort -unique $layout_cells]

# A cell with timing but no layout can't be placed, and one with layout but no timing is
# only approved as a physical cell (tap, filler, decap).
foreach cell $logic_cells {
    if {$cell ni $layout_cells} { fail "$cell has Liberty but no LEF macro" }
}
set physical_cells {}
foreach cell $layout_cells {
    if {$cell ni $logic_cells} {
        if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} { fail "$cell has a LEF macro but no Liberty" }
        lappend physical_cells $cell
    }
}

# DON'T-USE RULES
# Each rule must bar at least one cell of the kit, so a renamed cell can't slip through.
set rules {
    {DFF*_ASAP7_75t_SL}  "SLVT flip-flop: too little hold margin at the FF corner"
    {SDF*_ASAP7_75t_SL}  "SLVT scan flip-flop: too little hold margin at the FF corner"
    {DHL*_ASAP7_75t_SL}  "SLVT latch: too little hold margin at the FF corner"
    {DLL*_ASAP7_75t_SL}  "SLVT latch: too little hold margin at the FF corner"
    {ICG*_ASAP7_75t_SL}  "SLVT clock gate: its latch has too little hold margin at the FF corner"
    {DFFHQx4_ASAP7_75t_*} "no scan twin, so the scan swap could not replace it"
    {DFFLQx4_ASAP7_75t_*} "no scan twin, so the scan swap could not replace it"
    {DFFASRHQNx1_ASAP7_75t_*} "asynchronous set and clear, which no scan flip-flop of the kit has"
    {*xp*_ASAP7_75t_*}   "fractional drive with crowded pins: the kit's own flow bars it against routing congestion"
    {*x1p*_ASAP7_75t_*}  "fractional drive with crowded pins: the kit's own flow bars it against routing congestion"
}

set barred {}
foreach {pattern reason} $rules {
    set matched [lsearch -all -inline -glob $logic_cells $pattern]
    if {![llength $matched]} { fail "rule $pattern bars no cell of the kit" }
    foreach cell $matched {
        if {![dict exists $barred $cell]} { dict set barred $cell $reason }
    }
}

# AGAINST THE KIT'S OWN DON'T-USE PATTERNS
# Every logic cell that the kit's flow bars is barred here too, unless the design needs it. Only
# Liberty cells are compared, since the flow's set_dont_use reaches no other (the kit's *xp*
# also names the half-site filler, which stays approved as fill).
set exceptions {
    SDF* "scan flip-flop: the design has full scan, and the scan swap puts one in place of every flop"
    ICG* "integrated clock gate: the design's clock gating instantiates ICGx1, which the repairs may size"
}
if {[catch {read_text $flow_config} flow_settings]} { fail "cannot read $flow_config" }
set flow_settings [string map [list \\\n " "] $flow_settings]
set kit_patterns {}
set kit_sets 0
foreach {match operator value} [regexp -all -inline -line {^\s*export\s+DONT_USE_CELLS\s*(\+=|\?=|:=|=)(.*)$} $flow_settings] {
    if {$operator ne "+="} { set kit_patterns {} }
    lappend kit_patterns {*}$value
    incr kit_sets
}
if {!$kit_sets || ![llength $kit_patterns]} { fail "the kit's flow sets no DONT_USE_CELLS in $flow_config" }

set excepted {}
foreach pattern $kit_patterns {
    set missed {}
    foreach cell [lsearch -all -inline -glob $logic_cells $pattern] {
        if {[dict exists $barred $cell]} { continue }
        set kept 0
        foreach {exception reason} $exceptions {
            if {[string match $exception $cell]} {
                dict set excepted $cell $exception
                set kept 1
                break
            }
        }
        if {!$kept} { lappend missed $cell }
    }
    if {[llength $missed]} {
        fail "the kit's flow bars $pattern, and [llength $missed] of its cells are neither barred nor excepted here ([join [lrange $missed 0 3] {, }])"
    }
}
foreach {exception reason} $exceptions {
    if {$exception ni [dict values $excepted]} { fail "exception $exception keeps no cell that the kit's flow bars" }
}

set approved {}
foreach cell [concat $logic_cells $physical_cells] {
    if {![dict exists $barred $cell]} { lappend approved $cell }
}
set approved [lsort $approved]

# ROUTING LAYERS
# Signals stay between the two named layers and the supply straps use the top two. The router
# starts on M2 because M1 holds the cells' pins and rails.
set tech_text [read_text $tech_lef]
set routing_layers [lmap {match name} [regexp -all -inline {LAYER\s+(\S+)\s+TYPE\s+ROUTING\s*;} $tech_text] { set name }]
set signal_bottom M2
set signal_top M7
set supply_layers {M8 M9}
foreach layer [concat $signal_bottom $signal_top $supply_layers] {
    if {$layer ni $routing_layers} { fail "$layer is no routing layer of the kit" }
}
if {[lsearch $routing_layers $signal_top] >= [lsearch $routing_layers [lindex $supply_layers 0]]} {
    fail "signal layers reach the supply layers"
}

# Against the kit's own flow settings the layer range may only shrink.
foreach {name ours compare} [list MIN_ROUTING_LAYER $signal_bottom >= MAX_ROUTING_LAYER $signal_top <=] {
    if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $flow_settings -> theirs]} { fail "kit sets no $name" }
    if {![expr "[lsearch $routing_layers $ours] $compare [lsearch $routing_layers $theirs]"]} {
        fail "$name $ours widens the kit's $theirs"
    }
}

# LAYER RC
# The kit's per-layer values stand until our own correlation against extraction replaces them.
# The kit has none above M7, where only the supply runs; those straps get a low resistance so
# that drop analysis can run.
set rc_text [read_text $platform/setRC.tcl]
set layer_rc {}
foreach {match layer resistance capacitance} [regexp -all -inline -line {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $rc_text] {
    dict set layer_rc $layer [list $resistance $capacitance]
}
foreach layer [lrange $routing_layers [lsearch $routing_layers M1] [lsearch $routing_layers $signal_top]] {
    if {![dict exists $layer_rc $layer]} { fail "the kit gives no RC for $layer" }
}
set via_rc [regexp -all -inline -line {^set_layer_rc\s+-via\s+\S+\s+-resistance\s+\S+} $rc_text]
set wire_rc [regexp -all -inline -line {^set_wire_rc\s+-(?:signal|clock)\s+.*$} $rc_text]
if {[llength $wire_rc] != 2} { fail "the kit's signal and clock wire RC are not both found" }

set text "# Per-layer RC from the kit, until correlation against extraction\n"
dict for {layer values} $layer_rc {
    lassign $values resistance capacitance
    append text "set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance\n"
}
foreach layer $supply_layers {
    append text "set_layer_rc -layer $layer -resistance 0.01 -capacitance [lindex [dict get $layer_rc $signal_top] 1]\n"
}
append text [join $wire_rc \n] \n
append text [join $via_rc \n] \n
write_text $out/layer_rc.tcl $text

# CELL LISTS
write_text $out/cells.txt "[join $approved \n]\n"
set text ""
dict for {cell reason} $barred { append text "$cell\t$reason\n" }
write_text $out/dont_use.tsv $text

# MAKE VARIABLES
set text ""
foreach corner $corners {
    append text "KIT_LIBS_$corner = [join $libraries($corner) " \\\n  "]\n"
}
append text "KIT_MACRO_LIBS = [join $macro_libraries]\n"
append text "KIT_MACRO_LEFS = [join $macro_lefs]\n"
append text "KIT_TECH_LEF = $tech_lef\n"
append text "KIT_CELL_LEFS = [join $cell_lefs]\n"
append text "KIT_DONT_USE = [join [dict keys $barred]]\n"
append text "KIT_SIGNAL_LAYERS = $signal_bottom $signal_top\n"
append text "KIT_SUPPLY_LAYERS = [join $supply_layers]\n"
append text "KIT_LAYER_RC = [file normalize $out/layer_rc.tcl]\n"
write_text $out/kit.mk $text

set kept [join [lmap {exception reason} $exceptions {
    set text "$exception [llength [lsearch -all [dict values $excepted] $exception]]"
}] {, }]
puts "kit: the kit's flow bars [join $kit_patterns], and so do we but for the cells that the design needs ($kept)"
puts "kit: [llength $approved] cells approved, [dict size $barred] barred, signals $signal_bottom..$signal_top, supply [join $supply_layers]"
