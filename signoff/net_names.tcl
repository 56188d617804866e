# ----------------------------------------------------------------
# net_names.tcl: no net named as an instance in a layout
# ----------------------------------------------------------------

# Reads the database named by CHECK_DB. A SPEF's name map holds a name
# once, so where a net and an instance share one, the pins of one of
# them are not found when the parasitics are read (STA-1652), and their
# wires drop out of the timing. Escapes are ignored in the comparison,
# as the name map writes both kinds of name alike.
set report_limit 10

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "net_names: CHECK_DB names no database"
    puts "net_names FAIL"
    exit 1
}
read_db $::env(CHECK_DB)
set layout [ord::get_db_block]
if {$layout eq "NULL"} {
    puts "net_names: $::env(CHECK_DB) holds no layout"
    puts "net_names FAIL"
    exit 1
}

set instances {}
foreach inst [$layout getInsts] {
    dict set instances [string map {\\ ""} [$inst getName]] 1
}

set shared {}
set net_count 0
foreach net [$layout getNets] {
    incr net_count
    if {[dict exists $instances [string map {\\ ""} [$net getName]]]} {
        lappend shared [$net getName]
    }
}

puts "net_names: $::env(CHECK_DB), $net_count nets, [dict size $instances] instances,\
    [llength $shared] names shared"
foreach name [lrange [lsort $shared] 0 [expr {$report_limit - 1}]] {
    puts "shared name: $name"
}
if {!$net_count || ![dict size $instances]} {
    puts "net_names FAIL"
    exit 1
}
if {[llength $shared]} {
    puts "net_names FAIL"
    exit 1
}
puts "net_names PASS"
