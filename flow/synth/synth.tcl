# Synthesis

yosys -import
package require json

set top $::env(DESIGN_TOP)
set out $::env(STAGE_DIR)
set libs_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# read the design's file list
set fh [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $fh]]
close $fh

# swap the clock gate wrapper for its cell version
set files {}
foreach file [dict get $design files] {
  if {[file tail $file] eq "rse_clock_gate.sv"} {
    lappend files flow/cells/rse_clock_gate.v
  } else {
    lappend files $file
  }
}

# read cells and macros as black boxes
set vt_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend vt_libs {*}[glob $libs_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib.gz]
  }
}
set seq_lib [lindex [glob $libs_dir/asap7sc7p5t_SEQ_$::env(SYNTH_SEQ_VT)_SS_nldm_*.lib] 0]
foreach lib [concat $vt_libs [list $seq_lib]] {
  read_liberty -lib -overwrite $lib
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty -lib -overwrite $libs_dir/$macro.lib
}

# elaborate
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach inc [dict get $design inc] {
  lappend slang_args -I $inc
}
foreach module [concat $::env(SYNTH_MACROS) $::env(SYNTH_BLACKBOXES)] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$files
setattr -unset init
hierarchy -check -top $top

# synthesize flat, with Kogge-Stone adders
synth -flatten -top $top -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*

# Map the flops without DFFHQx4, which has no scan twin.
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# map logic over the Vt mix
setundef -zero
set lib_args {}
foreach lib $vt_libs {
  lappend lib_args -liberty $lib
}
abc -D $::env(SYNTH_CLOCK_PS) -script flow/synth/abc_speed.script {*}$lib_args {*}$dont_use
splitnets
opt_clean -purge

# tie constants
set tie_vt [string map {LVT L RVT R SLVT SL} $::env(SYNTH_SEQ_VT)]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie_vt H -locell TIELOx1_ASAP7_75t_$tie_vt L

# report and write
tee -o $out/synth_check.txt check
check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$lib_args -liberty $seq_lib
tee -q -o $out/synth_stat.json stat -json {*}$lib_args -liberty $seq_lib
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
