yosys -import

set block $::env(BLOCK)
source flow/$block/setup.tcl
set out $::env(BUILD)/$block
set kit $::env(PLATFORM_DIR)

# LIBRARIES
# Mapping is RVT at the slow corner. LVT and SLVT enter later, only through timing repair.
set cell_libs [lsort [glob build/platform/lib/asap7sc7p5t_*_RVT_SS_nldm_*.lib]]
set macro_libs [list $kit/lib/NLDM/fakeram_256x128.lib $kit/lib/NLDM/fakeram7_256x34.lib]
set flop_lib [glob build/platform/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]

# DFFHQx4 has no scan twin, so flops go to DFFHQN, which the scan step swaps for SDFH.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

# RTL
set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
# The tree's RTL, or with RTL_DIR the files of an earlier RTL that a level's layout was placed from
# (see the Makefile's LAYOUT_RTL).
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
read_slang {*}$slang_args {*}[lsort [glob $rtl_dir/*.sv]]
hierarchy -check -top $design

# HIERARCHY
# The units keep their own module, so their cells carry the unit's instance path. Wrappers and
# small shared modules are flattened into them.
set modules [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]
foreach module [concat $keep_modules $blackboxes] {
  foreach name $modules {
    if {$name eq $module || [string match "${module}\$*" $name]} {
      setattr -mod -set keep_hierarchy 1 $name
    }
  }
}

# GENERIC SYNTHESIS
synth -top $design -run :fine
flatten
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast

# FLOP NAMES
# Each flop is named after the register bit it holds (key_q[3]_reg), which scan and the reports use.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# MAPPING
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints
abc -D 1111 -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# A hardened block is read from its own views, and the netlist reader takes no parameters, so
# the black-box instances lose the parameters they carried from the RTL.
foreach module $blackboxes {
  set cells [string trim [tee -q -s result.string select -list t:$module]]
  if {$cells eq ""} {
    continue
  }
  set dump [tee -q -s result.string dump t:$module]
  foreach name [lsort -unique [regexp -all -inline {parameter \\(\w+)} $dump]] {
    if {![string match "parameter*" $name]} {
      setparam -unset $name t:$module
    }
  }
}

# REPORTS
tee -o $out/reports/synth_check.rpt check
tee -o $out/reports/synth_stat.rpt stat -top $design {*}$liberty_args
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
