# Before the tree is built, each clock pin is timed at the latency that the
# tree will give it. Once placement has its trial tree (flow/common/tree_trial.tcl),
# every register, clock gate and macro clock pin takes that tree's arrival, less
# the mean arrival of its clock's registers, which the port budgets count from
# once the tree stands.
#
# Before the trial, a clock gate's clock pin is timed early by the delay of the
# gated branch that the tree will put below it. Otherwise its enable is judged
# as if the gate were clocked with the registers, and loses that delay once the
# tree stands. The registers get a latency of 0 of their own, because an ideal
# latency on the gate would reach those behind it.
set trial_latency $::env(BUILD_DIR)/trial.latency.tcl
if {[info exists ::loaded_stage] && $::loaded_stage in {place trial_applied}} {
  if {![file exists $trial_latency]} {
    error "gate clocks: no trial tree latencies in $trial_latency"
  }
  source $trial_latency
} elseif {[info exists gate_clock_advance]} {
  set_clock_latency 0 [all_registers -clock_pins]
  set gate_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gate_clock_pins [get_pins [$inst getName]/CLK]
    }
  }
  if {[llength $gate_clock_pins] > 0} {
    set_clock_latency -$gate_clock_advance $gate_clock_pins
  }
}

# setup before the tree also pays what the tree will add on every path, its
# skew and the on-chip variation of the clock paths: the specification's
# uncertainty plus an allowance for each clock
if {[info exists place_setup_uncertainty]} {
  dict for {clock parts} $place_setup_uncertainty {
    set_clock_uncertainty -setup [tcl::mathop::+ {*}$parts] [get_clocks $clock]
  }
}
