source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# REGISTERS AS WRITTEN
# Arrays become flops first, keep stops equal flops from merging, -keepdc
# keeps a flop with a constant input and no reset, and no FSM is recoded.
# signoff's RTL comparison pairs registers by name, and cannot pair one that
# synthesis folded into a read port, widened, merged or recoded.
memory_collect
memory_map
setattr -set keep 1 t:*dff*

# COARSE
yosys proc
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean

# FINE
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
hierarchy -check
check

# CLOCK GATES
# clockgate leaves SE open, so each gate that it adds is put on scan_en here.
# Flops whose reset overrides the enable are not gated, because the gate
# would hide the reset from them.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -min_net_size 4
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R n:\$auto\$clockgate* %i] {
  connect -port [lindex [split $gate /] 1] SE scan_en
}
yosys cd

chformal -remove
delete t:\$print

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*
opt -purge -keepdc
setattr -unset keep t:*DFF*

# FLOPS
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# LOGIC
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
