# Manifest of the hand-off views

package require json

lassign $argv views flow_build signoff
set files [lrange $argv 3 end]

proc sha256 {file} {
    lindex [exec sha256sum $file] 0
}

# Name the commit, and whether the tree differs from it
set commit [exec git rev-parse HEAD]
set changes [exec git status --porcelain --untracked-files=normal]
set tree [expr {$changes eq "" ? "clean" : "dirty, [llength [split $changes \n]] paths differ from the commit"}]

# Take the verdict and the date of the sign-off run
set report [file join $signoff report.json]
if {![file exists $report]} {
    error "manifest: no sign-off report $report"
}
set channel [open $report]
set summary [json::json2dict [read $channel]]
close $channel
set verdict [dict get $summary verdict]
set scope [expr {[llength [dict get $summary not_run]] == 0 ? "whole run" : "some checks"}]
set signed [clock format [file mtime $report] -format {%Y-%m-%d %H:%M UTC} -gmt 1]

set lines [list \
    "utx hand-off views" \
    "" \
    "Commit    $commit ($tree)" \
    "Layout    $flow_build" \
    "Sign-off  $signoff, $scope, verdict $verdict, report of $signed" \
    "" \
    "Stage stamps of the layout (sha256)"]
# List every stage that the layout's build stamped
set stamps [lsort [glob -nocomplain -directory [file join $flow_build stamps] *.sum]]
if {[file join $flow_build stamps final.sum] ni $stamps} {
    error "manifest: no stamp of the final stage in $flow_build"
}
foreach stamp $stamps {
    lappend lines "[sha256 $stamp]  [file rootname [file tail $stamp]]"
}
lappend lines "" "Files (sha256, as sha256sum -c reads them in this folder)"
foreach file $files {
    lappend lines "[sha256 [file join $views $file]]  $file"
}

# Replace the manifest only when it changes
set manifest [file join $views MANIFEST.txt]
set text "[join $lines \n]\n"
set old ""
if {[file exists $manifest]} {
    set channel [open $manifest]
    set old [read $channel]
    close $channel
}
if {$text ne $old} {
    set channel [open $manifest.new w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $manifest.new $manifest
    puts "manifest: wrote $manifest"
} else {
    puts "manifest: $manifest unchanged"
}
puts "manifest: commit [string range $commit 0 11], tree $tree, sign-off $verdict, [llength $files] files"
