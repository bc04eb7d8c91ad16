yosys -import

set top $::env(DESIGN)
set lib_files $::env(LIB_FILES)
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) { lappend dont_use -dont_use $cell }

# READ
# Cells and macros first, so that the wrappers' kit cells and the SRAMs stay black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$lib_files
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top \
  -G CONTAINERS=$::env(CONTAINERS) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# HIERARCHY
# Wrappers keep their instance names, so the SDC and the scan script can find their cells
# (read_slang gives each instance of a module its own copy, named module$instance)
foreach module $::env(KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 $module\$*
}

# COARSE
# The steps of synth, written out so that no flop is merged with a twin or tied to
# its constant input (-keepdc). Flops without a reset start from any state, and the
# RTL check compares every copy the RTL has.
procs
check
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc

# REGISTER ARRAYS
# Mapped to flops word by word, as the RTL declares them. memory_share and
# opt_mem_widen would pad an array to a power of two and fold its words into one
# wide register, which renames the flops and adds words the RTL lacks.
memory_collect
opt_clean

# FINE
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
renames -wire
opt -purge -keepdc

# CLOCK GATES
# On single-bit flops, after the memories are mapped, so that every register array's
# write enable can take a gate
clockgate -pos $::env(ICG_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(ICG_MIN_FLOPS) $top
opt_clean

# MAPPING
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$dont_use
opt
setundef -zero

set constraints $::env(OUT_DIR)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file
set liberty_args {}
foreach lib $lib_files { lappend liberty_args -liberty $lib }
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)

# REPORTS
tee -o $::env(OUT_DIR)/check.txt check
tee -o $::env(OUT_DIR)/stat.txt stat -top $top {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $::env(OUT_DIR)/$top.v
