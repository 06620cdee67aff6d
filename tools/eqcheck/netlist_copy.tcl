lassign $argv source target
set removed [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# Taps, fillers and decaps have no function and no Liberty view.
set text [regsub -all {\m(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);} $text {}]

# Each removed output leaves the port list and stays behind as a wire.
foreach port $removed {
    if {![regexp [format {\moutput\s+(\[[^]]*\]\s*)?%s\s*;} $port] $text declaration]} {
        puts stderr "netlist_copy: $source has no output $port"
        exit 1
    }
    set text [string map [list $declaration [regsub {^output} $declaration wire]] $text]
    regexp {\mmodule\s+\S+\s*\(([^;]*)\)\s*;} $text header ports
    set kept [lsearch -all -inline -not -exact [lmap name [split $ports ,] { string trim $name }] $port]
    set text [string map [list $header [regsub {\(.*\)} $header "([join $kept {, }])"]] $text]
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
