# Insertion delay, skew and port-register offsets of clk on a glendive database, at every corner
# Run from the project root: KIT=asap7 LAYOUT=build/asap7/final.odb openroad -no_init -exit scripts/check_clock.tcl
# LAYOUT may also be a placed DEF, read on the kit's LEFs. SPEF names a parasitics file, a name with % for the
# view corner (slow, typ, fast), or a folder with one CORNER.spef per corner; without it wires are estimated from
# placement. SDC replaces the functional constraints.

set kit $::env(KIT)
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "build/$kit/final.odb"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/glendive_func.sdc"}]
set session_timeout 1800

# Corners by role and Liberty name part, limits in the Liberty time unit
switch $kit {
    asap7 {
        set corners {slow SS typical TT fast FF}
        set unit ps
        array set limit {insertion 350 skew 80 port 40}
    }
    ihp {
        set corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
        set unit ns
        array set limit {insertion 2.7 skew 0.6 port 0.25}
    }
    default {
        puts "FAIL  KIT is $kit, not asap7 or ihp"
        exit 1
    }
}

# One session a corner, so that no corner's latency mixes with another's
if {![info exists ::env(CLOCK_CORNER)]} {
    set failures 0
    foreach {role corner} $corners {
        set ::env(CLOCK_CORNER) $corner
        set ::env(CLOCK_VIEW) [string map {typical typ} $role]
        set status [catch {exec timeout $session_timeout openroad -no_init -exit -threads 4 [info script] 2>@1} output]
        set lines [lmap line [split $output "\n"] {
            if {![regexp {^(FIGURE|PASS|FAIL|NOTE) } $line]} continue
            set line
        }]
        puts [join $lines "\n"]
        set figures [llength [lsearch -all -regexp $lines {^FIGURE }]]
        if {[lsearch -regexp $lines {^FAIL }] >= 0} {
            incr failures
        } elseif {$status != 0 || $figures != 4} {
            puts "FAIL  $corner: the $role corner's session ended without its figures"
            puts [join [lrange [split $output "\n"] end-10 end] "\n"]
            incr failures
        }
    }
    puts "check_clock: [expr {$failures ? "FAIL" : "PASS"}]"
    exit [expr {$failures ? 1 : 0}]
}

set corner $::env(CLOCK_CORNER)
proc cannot {what} {
    global corner
    puts "FAIL  $corner: $what"
    exit 1
}

# Kit views, from the environment that make exports or else from the build's kit.mk
proc kit_value {name} {
    global kit
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return $::env($name)
    }
    set kit_file build/$kit/kit.mk
    if {![file readable $kit_file]} {
        cannot "$name is not set and $kit_file cannot be read"
    }
    set handle [open $kit_file]
    set text [read $handle]
    close $handle
    if {![regexp -line "^export $name = (.*)$" $text -> value]} {
        cannot "no $name in $kit_file"
    }
    return $value
}
set slow_name [lindex $corners 1]
set libraries {}
foreach slow_library [kit_value KIT_SLOW_LIBS] {
    set library [string map [list "_${slow_name}_" "_${corner}_" "_${slow_name}." "_${corner}."] $slow_library]
    if {$corner ne $slow_name && $library eq $slow_library} {
        cannot "no $corner name in place of $slow_name in $slow_library"
    }
    if {![file readable $library]} {
        cannot "no Liberty file $library"
    }
    lappend libraries $library
}

suppress_message STA 1212
foreach library $libraries {
    read_liberty $library
}
if {[file extension $layout] eq ".def"} {
    foreach lef [concat [kit_value KIT_TECH_LEF] [kit_value KIT_SC_LEF] [kit_value KIT_ADDITIONAL_LEFS]] {
        read_lef $lef
    }
    set status [catch {read_def $layout}]
} else {
    set status [catch {read_db $layout}]
}
if {![file readable $layout] || $status} {
    cannot "cannot read $layout"
}

# Constraints with the tree built, then parasitics
set ::env(KIT) $kit
set ::clock_tree_built 1
if {![file readable $sdc] || [catch {read_sdc $sdc} message]} {
    cannot "cannot read $sdc"
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef [string map [list % $::env(CLOCK_VIEW)] $::env(SPEF)]
    if {[file isdirectory $spef]} {
        set spef [file join $spef $corner.spef]
    }
    if {![file readable $spef] || [catch {read_spef $spef}]} {
        cannot "cannot read $spef"
    }
    set parasitics "extracted ($spef)"
} else {
    source [kit_value KIT_PLATFORM_DIR]/setRC.tcl
    # Clock wires as the flow estimates them, on the layer that the tree is routed on
    set handle [open flow/$kit/config.mk]
    if {[regexp -line {^export CLOCK_RC_LAYER = (\S+)} [read $handle] -> clock_layer]} {
        set_wire_rc -clock -layer $clock_layer
    }
    close $handle
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "NOTE  $corner: parasitics $parasitics"

# Latency of clk at each register's clock pin, the latest rising arrival with the derates of the SDC
set latency {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        cannot "no clock arrival at [get_full_name $pin]"
    }
    dict set latency [file dirname [get_full_name $pin]] $arrival
}
set count [dict size $latency]
set all_count [llength [all_registers -clock clk -cells]]
if {$count == 0} {
    cannot "no register on clk"
}
if {$count != $all_count} {
    cannot "[expr {$all_count - $count}] registers of clk are not clocked on its rising edge"
}

set sum 0.0
set first [lindex [dict keys $latency] 0]
set earliest $first
set latest $first
dict for {register value} $latency {
    set sum [expr {$sum + $value}]
    if {$value < [dict get $latency $earliest]} {
        set earliest $register
    }
    if {$value > [dict get $latency $latest]} {
        set latest $register
    }
}
set mean [expr {$sum / $count}]
set maximum [dict get $latency $latest]
set minimum [dict get $latency $earliest]
set skew [expr {$maximum - $minimum}]

# Port registers, found by walking the netlist from each port through logic to the nearest flops
set block [ord::get_db_block]
proc plain {name} {
    return [string map {\\ ""} $name]
}
proc walk {net direction depth} {
    global found visited
    if {$net eq "NULL" || $depth > 12 || [info exists visited([$net getName])]} {
        return
    }
    set visited([$net getName]) 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$direction eq "forward" && ![$iterm isInputSignal]} {
            continue
        }
        if {$direction eq "backward" && ![$iterm isOutputSignal]} {
            continue
        }
        if {[$master isSequential]} {
            if {$direction eq "forward" && [[$iterm getMTerm] getName] ni {CLK RESET_B SET_B RESETN SETN SE SCE}} {
                lappend found [plain [$inst getName]]
            } elseif {$direction eq "backward"} {
                lappend found [plain [$inst getName]]
            }
            continue
        }
        foreach other [$inst getITerms] {
            if {$direction eq "forward" && [$other isOutputSignal]} {
                walk [$other getNet] forward [expr {$depth + 1}]
            }
            if {$direction eq "backward" && [$other isInputSignal]} {
                walk [$other getNet] backward [expr {$depth + 1}]
            }
        }
    }
}
proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
set port_registers {}
foreach {direction patterns} {
    forward {rx_valid rx0_* rx1_* frm_in rpt_in_*}
    backward {sym_* frm_out rpt_out_*}
} {
    foreach bterm [$block getBTerms] {
        set name [plain [$bterm getName]]
        if {![matches $patterns $name]} {
            continue
        }
        set found {}
        array unset visited
        walk [$bterm getNet] $direction 0
        if {[llength $found] == 0} {
            cannot "no register at port $name"
        }
        foreach register $found {
            if {![dict exists $latency $register]} {
                cannot "port register $register of $name has no clk latency"
            }
            dict set port_registers $register $name
        }
    }
}

set worst_offset 0.0
set worst_register ""
dict for {register port} $port_registers {
    set offset [expr {[dict get $latency $register] - $mean}]
    if {abs($offset) >= abs($worst_offset)} {
        set worst_offset $offset
        set worst_register $register
    }
}

# Figures and verdicts
set digits [expr {$unit eq "ps" ? 1 : 3}]
proc number {value} {
    global digits
    return [format "%.${digits}f" $value]
}
proc judge {ok what} {
    global corner failures
    puts "[expr {$ok ? "PASS" : "FAIL"}]  $corner: $what"
    if {!$ok} {
        incr failures
    }
}
set failures 0
puts "FIGURE clk_insertion_mean_$unit $corner [number $mean]"
puts "FIGURE clk_insertion_max_$unit $corner [number $maximum]"
puts "FIGURE clk_skew_$unit $corner [number $skew]"
puts "FIGURE clk_port_offset_$unit $corner [number $worst_offset]"
judge [expr {$maximum <= $limit(insertion)}] \
    "insertion delay of clk at most $limit(insertion) $unit: [number $maximum] at $latest, mean [number $mean], $count registers"
judge [expr {$skew <= $limit(skew)}] \
    "skew of clk at most $limit(skew) $unit: [number $skew], earliest [number $minimum] at $earliest"
judge [expr {abs($worst_offset) <= $limit(port)}] \
    "port registers within $limit(port) $unit of the mean: worst [number $worst_offset] at $worst_register\
 ([dict get $port_registers $worst_register]), [dict size $port_registers] registers"
exit [expr {$failures ? 1 : 0}]
