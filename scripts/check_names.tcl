# Name lookup of the top's ECO stages (top_find in flow/pingo_gse/top.tcl) on a top database.
#
# The ECO stages take the names of nets and instances from the timer's reports and the router's. The timer prints
# brackets plain, where the database keeps most names' brackets escaped (a register u_x.value\[70\]) and some
# plain (the top's port nets, rec_data[115]). On CHECK_DB (default build/pingo_gse/place.odb) every
# net and instance must be found by top_find under the name that the timer prints and under its own database name,
# and must be the same object. At least one timer name must differ from its database name, so that the check
# exercises the escaped form. CHECK_NAMES, if set, is a file of further names, one "net NAME" or "inst NAME" a
# line, each of which must be found.
#
# Run with: openroad -no_init -no_splash -exit scripts/check_names.tcl
# Prints "check_names: PASS" or "check_names: FAIL, N problems"; a failure exits with status 1.
source flow/pingo_gse/top.tcl

set db_path [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/pingo_gse/place.odb"}]
set problems 0
proc problem {message} {
    incr ::problems
    if {$::problems <= 20} {
        puts "check_names: $message"
    }
}
proc finish {} {
    if {$::problems} {
        puts "check_names: FAIL, $::problems problems"
        exit 1
    }
    puts "check_names: PASS"
    exit 0
}

if {![file exists $db_path]} {
    problem "$db_path does not exist"
    finish
}
read_db $db_path
set block [ord::get_db_block]

# the timer's names
set escaped 0
set counts {net 0 inst 0}
foreach {kind objects db_of} [list net [get_nets -hierarchical *] sta::sta_to_db_net \
        inst [get_cells -hierarchical *] sta::sta_to_db_inst] {
    foreach object $objects {
        dict incr counts $kind
        set name [get_full_name $object]
        set expected [$db_of $object]
        if {[$expected getName] ne $name} {
            incr escaped
        }
        if {[catch {top_find $kind $name} found]} {
            problem $found
        } elseif {$found ne $expected} {
            problem "$kind $name: top_find gives [$found getName], the timer's object is [$expected getName]"
        }
    }
}
# the database's names
foreach {kind objects} [list net [$block getNets] inst [$block getInsts]] {
    foreach object $objects {
        if {[catch {top_find $kind [$object getName]} found]} {
            problem $found
        } elseif {$found ne $object} {
            problem "$kind [$object getName]: top_find gives [$found getName]"
        }
    }
}
if {[dict get $counts net] == 0 || [dict get $counts inst] == 0} {
    problem "the timer lists [dict get $counts net] nets and [dict get $counts inst] instances of $db_path"
}
if {$escaped == 0} {
    problem "no timer name differs from its database name on $db_path, so the escaped form is not exercised"
}
puts "check_names: [dict get $counts net] nets and [dict get $counts inst] instances of $db_path,\
    $escaped of them named differently by the timer"

# further names
if {[info exists ::env(CHECK_NAMES)]} {
    if {![file exists $::env(CHECK_NAMES)]} {
        problem "$::env(CHECK_NAMES) does not exist"
        finish
    }
    set channel [open $::env(CHECK_NAMES)]
    set listed 0
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
            continue
        }
        if {![regexp {^(net|inst) (\S+)$} [string trim $line] -> kind name]} {
            problem "unparsed line in $::env(CHECK_NAMES): $line"
            continue
        }
        incr listed
        if {[catch {top_find $kind $name} found]} {
            problem $found
        }
    }
    close $channel
    puts "check_names: $listed listed names of $::env(CHECK_NAMES) looked up"
}
finish
