# Hand-off SDC check

# Read the mode, the SDC and the netlist to check; a miss exits 1, and a check that cannot run exits 2
set mode $::env(CHECK_MODE)
set sdc_file $::env(CHECK_SDC)
set netlist $::env(CHECK_NETLIST)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
if {$mode ni {func_1500 func_1410 shift}} {
  puts "check: unknown mode $mode"
  exit 2
}
foreach file [list $sdc_file $netlist] {
  if {![file exists $file]} {
    puts "check: no file $file"
    exit 2
  }
}

# Targets of each mode
set clk_period [dict get {func_1500 666 func_1410 709 shift 10000} $mode]
set test_value [dict get {func_1500 0 func_1410 0 shift 1} $mode]
set pclk_period 10000

set passed 0
set failed 0
proc result {ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS  $text"
  } else {
    incr failed
    puts "FAIL  $text"
  }
}

# Text: plain commands and numbers, with nothing sourced or computed
set channel [open $sdc_file]
set text [read $channel]
close $channel
set sourced {}
set computed {}
set number 0
foreach line [split $text "\n"] {
  incr number
  if {[regexp {^\s*#} $line]} {
    continue
  }
  if {[regexp {(^|[;\[\{])\s*source\M} $line]} {
    lappend sourced $number
  }
  if {[regexp {\$|\mexpr\M|\mproc\M|-reference_pin|\mat_mean_arrival\M|\mmean_clock_arrival\M} $line]} {
    lappend computed $number
  }
}
puts "check: $mode, $sdc_file, [expr {$number - 1}] lines"
result [expr {[llength $sourced] == 0}] "no file sourced (lines [lrange $sourced 0 4])"
result [expr {[llength $computed] == 0}] "no variable, expression or reference pin (lines [lrange $computed 0 4])"

# Read the kit, the slow corner and the hand-off netlist in a session of its own
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x28.lef
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib*]
  read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib*]
  read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib*]
  read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib*]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x28.lib
if {[catch {read_verilog $netlist; link_design inverurie_vtx} message]} {
  puts "check: cannot read $netlist: $message"
  exit 2
}

# Read the SDC, catching every message that it raises
utl::teeStringBegin
set read_error [catch {read_sdc $sdc_file} message]
set messages [utl::teeStringEnd]
set complaints [regexp -all -inline -line {^.*\[(WARNING|ERROR)[^\n]*$} $messages]
set complaints [lmap {line kind} $complaints {set line}]
result [expr {!$read_error}] "SDC reads without error ([expr {$read_error ? $message : ""}])"
result [expr {[llength $complaints] == 0}] "SDC reads without a warning ([llength $complaints]: [lrange $complaints 0 2])"

# Clocks, case analysis and port delays in this mode
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
result [expr {$clocks eq {clk pclk}}] "clocks clk and pclk ($clocks)"
foreach {name period} [list clk $clk_period pclk $pclk_period] {
  set clock [get_clocks -quiet $name]
  set got [expr {[llength $clock] ? [get_property $clock period] : "none"}]
  result [expr {$got ne "none" && abs($got - $period) < 0.01}] "$name period $period ps ($got)"
}
set commands [string map [list "\\\n" " "] $text]
foreach port {scan_en test_mode} {
  result [regexp "set_case_analysis $test_value \\\[get_ports \\\{$port\\\}\\\]" $commands] "$port held at $test_value by case analysis"
}
set constrained {}
foreach {match port} [regexp -all -inline {set_(?:input|output)_delay [^\n]*\[get_ports \{([^\}]*)\}\]} $commands] {
  dict set constrained $port delay
}
foreach {match port} [regexp -all -inline {set_case_analysis [01] \[get_ports \{([^\}]*)\}\]} $commands] {
  dict set constrained $port case
}
foreach {match port} [regexp -all -inline {set_max_delay -ignore_clock_latency +-from \[get_ports \{([^\}]*)\}\]} $commands] {
  dict set constrained $port bound
}
set unconstrained {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_name $port]
  if {$name ni {clk pclk} && ![dict exists $constrained $name]} {
    lappend unconstrained $name
  }
}
result [expr {[dict size $constrained] > 0 && [llength $unconstrained] == 0}] \
  "every port but the clocks has a delay, case value or bound ([llength $unconstrained] without: [lrange $unconstrained 0 4])"
foreach {pattern what} {
  {set_max_delay -ignore_clock_latency +-from \[get_clocks \{pclk\}\] +-to \[get_clocks \{clk\}\]} "pclk to clk crossing bound"
  {set_max_delay -ignore_clock_latency +-from \[get_clocks \{clk\}\] +-to \[get_clocks \{pclk\}\]} "clk to pclk crossing bound"
  {set_max_delay -ignore_clock_latency +-from \[get_ports \{rst_n\}\]} "rst_n bound"
  {set_max_delay -ignore_clock_latency +-from \[get_ports \{presetn\}\]} "presetn bound"
} {
  result [regexp $pattern $commands] "$what present"
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
