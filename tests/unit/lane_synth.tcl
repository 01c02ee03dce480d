yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir [expr {[info exists ::env(LANE_BUILD)] ? $::env(LANE_BUILD) : "build/lane"}]
file mkdir $out_dir
set combinational_libs {}
foreach group {AO INVBUF OA SIMPLE} {
  foreach vt {RVT LVT} {
    lappend combinational_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
set sequential_libs [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]

foreach lib [concat $combinational_libs $sequential_libs] {
  read_liberty -lib $lib
}

read_slang -I rtl --keep-hierarchy --top kerria_lane \
  rtl/kerria_pkg.sv \
  rtl/kerria_clock_gate.sv \
  rtl/kerria_booth_encoder.sv \
  rtl/kerria_compressor_4to2.sv \
  rtl/kerria_complex_multiplier.sv \
  rtl/kerria_normalizer.sv \
  rtl/kerria_lane.sv

hierarchy -check -top kerria_lane

# The multiplier is mapped on its own. Mapped together with the accumulators and the
# normalizers, its final adder is slowed by area recovery down to their delay, and the
# M3 slack no longer shows the cut between the stages.
setattr -mod -set keep_hierarchy 1 kerria_complex_multiplier*
synth -flatten -top kerria_lane -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge
yosys rename -wire

set liberty_args {}
foreach lib [concat $combinational_libs $sequential_libs] {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFASRHQN* DFFLQ* DFFHQx4*} {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints
abc -D 941 -constr $out_dir/abc.constr -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args
opt_clean -purge
setattr -mod -unset keep_hierarchy kerria_complex_multiplier*
flatten
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
splitnets
opt_clean -purge

tee -o $out_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/kerria_lane.v
write_json $out_dir/kerria_lane.json
