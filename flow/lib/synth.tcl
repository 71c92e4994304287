yosys -import

set level $::env(LEVEL)
set out $::env(OUT)
source flow/lib/kit.tcl
source flow/$level/setup.tcl

set slow [corner_libs SS]
set lvt_slow [lsearch -all -inline $slow *_LVT_*]
set seq_lvt [lsearch -inline $slow *SEQ_LVT*]

# cells and macros as black boxes
foreach lib $slow {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach macro $all_macros {
  read_liberty -overwrite -setattr liberty_cell -lib [macro_view $macro lib]
}

# elaborate
set slang_args [list --top $top -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
if {[info exists ::env(FLUSH_DEPTH)] && $::env(FLUSH_DEPTH) ne ""} {
  lappend slang_args -G FLUSH_DEPTH=$::env(FLUSH_DEPTH)
}
read_slang {*}$slang_args {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $top

# The units that the floorplan places by name keep their hierarchy through mapping, so every
# cell carries its unit's prefix once the netlist is flattened.
foreach module $kept_units {
  setattr -mod -set keep_hierarchy 1 "${module}\$*"
}

# A level that sets register_names keeps its RTL register names on the flops, for the rtl check.
# The slice's signed-off layout comes from the former order of these steps, which ABC maps
# differently (515 more logic cells), so it leaves them as they were.
if {![info exists register_names]} {
  set register_names 0
}

# Flops with keep are split into single bits first, because wreduce folds the repeated bits of
# one flop (pair_valid <= {2{bus_valid}}) whatever its attributes. opt_merge leaves them apart.
if {$register_names} {
  simplemap t:\$*dff* a:keep %i
}

# generic synthesis
# Read ports stay asynchronous where names are kept, because memory_dff would fold the address
# registers (tag_head, check_memory) into them and memory_map would bring each back unnamed.
synth -top $top -flatten {*}[expr {$register_names ? "-nordff" : ""}] -run :fine
synth -top $top -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Flops are named from their register bits, before the purge where names are kept, since the
# purge leaves only a net's port name (hdr_data for pair_hdr_data).
if {$register_names} {
  yosys rename -wire t:\$_*DFF*
  opt_clean -purge
} else {
  opt_clean -purge
  yosys rename -wire t:\$_*DFF*
}

# flops, then logic
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lvt {*}$dont_use_args
opt

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle

set abc_libs {}
foreach lib $slow {
  lappend abc_libs -liberty $lib
}
abc -D $clock_period -constr $constraints {*}$abc_libs {*}$dont_use_args

setundef -zero
set stat_libs {}
foreach lib $slow {
  lappend stat_libs -liberty $lib
}
tee -q -o $out/synth_units.txt stat {*}$stat_libs
setattr -mod -unset keep_hierarchy *
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# The timer's netlist reader takes no parameters, so the hardened blocks lose theirs.
foreach module $blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach name [lsort -unique [regexp -all -inline {parameter \\(\w+)} $dump]] {
    if {![string match "parameter*" $name]} {
      setparam -unset $name t:$module
    }
  }
}

tee -o $out/synth_check.txt check -mapped
tee -o $out/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
