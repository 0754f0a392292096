package require json
set channel [open [lindex $argv 0]]
puts [join [dict get [json::json2dict [read $channel]] files] " "]
close $channel
