# Synthesis

yosys -import

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set kit_dir $::env(KIT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set clock_period $::env(CLOCK_PERIOD)
file mkdir $level_dir/reports

# Slow corner cells, R and L for logic, flops from flop_flavour
set logic_flavours {R L}
set flop_flavour L
set logic_libraries {}
foreach flavour $logic_flavours {
    foreach group {AO OA SIMPLE INVBUF} {
        lappend logic_libraries {*}[glob $kit_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib]
    }
}
set flop_library [glob $kit_dir/asap7sc7p5t_SEQ_${flop_flavour}VT_SS_nldm_*.lib]
set macros {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64}

# Keep to the approved list, and map flops to rising-edge DFFHQN, which has a scan twin
source $::env(CELLS_DIR)/dont_use.tcl
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
set flop_dont_use_args $dont_use_args
foreach pattern {DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*} {
    lappend flop_dont_use_args -dont_use $pattern
}

# Read cells and macros as black boxes
foreach library [lsort [glob $kit_dir/asap7sc7p5t_*_SS_nldm_*.lib]] {
    read_liberty -lib -overwrite -setattr liberty_cell $library
}
foreach macro $macros {
    read_liberty -lib -overwrite -setattr liberty_cell $platform_dir/lib/NLDM/$macro.lib
}

# Elaborate the level, with a hardened partition kept as a black box
set slang_args [list --top $level --ignore-assertions]
foreach module [split $::env(BLACKBOXES)] {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# Drop the parameters that elaboration writes on a hardened partition's instances, after checking that each
# holds its RTL default, because the partition's netlist takes no override
foreach module [split $::env(BLACKBOXES)] {
    set channel [open rtl/$module.sv]
    set defaults [regexp -all -inline {parameter\s+(?:int\s+)?(\w+)\s*=\s*(\d+)} [read $channel]]
    close $channel
    foreach path [tee -q -s result.string select -list t:$module] {
        lassign [split $path /] parent cell
        foreach {match name value} $defaults {
            if {[rtlil::get_param -uint $parent $cell $name] != $value} {
                error "$cell overrides $name of $module"
            }
            setparam -unset $name $path
        }
    }
}

# Mark synchronizer flops, which scan insertion leaves alone
yosys proc
setattr -set asu_synchronizer 1 {a:src=*/asu_sync.sv:*} {a:src=*/asu_reset_sync.sv:*} %u {t:$*dff*} %i

# Keep every RTL register of the top as a flop of its own name for the RTL comparison. Memories are mapped
# word by word before synth can widen them, and keep stops opt_merge from folding equal flops into one (the
# core and slice reset flops, and hrdata bits that share the ID value). The partition takes none of these
# steps, because its netlist is signed off.
set register_steps [dict create \
    asu_slice {} \
    asu_top {memory_collect memory_map {setattr -set keep 1 t:$*dff*}}]
foreach step [dict get $register_steps $level] {
    yosys {*}$step
}

# Generic synthesis with parallel-prefix adders, because the list has no adder cells. State machines keep
# their encoding and registers stay out of memory read ports, so that every flop keeps its register name.
synth -top $level -flatten -nofsm -nordff -extra-map +/choices/han-carlson.v -run :fine
synth -top $level -nofsm -nordff -extra-map +/choices/han-carlson.v -noabc -run fine:check

# Name each flop after the register bit it holds, before a purge can name its net after a port
yosys rename -wire -suffix _reg {t:$_*DFF*}
chformal -remove
opt -purge

# Map flops
dfflibmap -liberty $flop_library {*}$flop_dont_use_args
opt
setundef -zero

# Map logic to the slow corner. ABC times each path from flop output to flop input with no clock-to-output,
# setup or uncertainty, so its target is the period less 30 ps of uncertainty and 80 ps of flop overhead,
# over the 5% late derate: 953 ps at 1111 ps. The full period left -152 ps at the first slice synthesis.
set abc_target [expr {int(($clock_period - 30 - 80) / 1.05)}]
set constraint_file $level_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx4_ASAP7_75t_R"
puts $channel "set_load 4.0"
close $channel
set liberty_args {}
foreach library $logic_libraries {
    lappend liberty_args -liberty $library
}
abc -D $abc_target {*}$liberty_args {*}$dont_use_args -constr $constraint_file

# Tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# Check and report
tee -o $level_dir/reports/synth_check.txt check -assert -mapped
set stat_args {}
foreach library [lsort [glob $kit_dir/asap7sc7p5t_*_SS_nldm_*.lib]] {
    lappend stat_args -liberty $library
}
foreach macro $macros {
    lappend stat_args -liberty $platform_dir/lib/NLDM/$macro.lib
}
tee -o $level_dir/reports/synth_stat.txt stat {*}$stat_args
set channel [open $level_dir/synchronizers.txt w]
foreach cell [tee -q -s result.string select -list a:asu_synchronizer] {
    puts $channel [string range $cell [string length $level/] end]
}
close $channel

write_verilog -noattr -noexpr -nohex -nodec $level_dir/1_synth.v
