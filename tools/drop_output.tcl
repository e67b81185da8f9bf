lassign $argv port source target

set channel [open $source]
set text [read $channel]
close $channel

# The top comes first in the netlist: take the port out of its header and
# keep its net as a wire, so the cells that drive it stay connected.
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> header]} {
    error "drop_output: no module header in $source"
}
set ports [string range $text {*}$header]
set count [regsub "\\s*,\\s*$port\\M|\\m$port\\s*,\\s*" $ports "" ports]
if {$count != 1} { error "drop_output: $port is not in the port list of $source" }
set text [string replace $text {*}$header $ports]

set count [regsub "\\moutput(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text]
if {$count != 1} { error "drop_output: no single output declaration of $port in $source" }

set channel [open $target w]
puts -nonewline $channel $text
close $channel
