# rx_read against its copy with timer_over never reset
[options]
mode prove
multiclock on
timeout 120

[engines]
abc scorr; pdr

[script]
read_slang --top rx_read --ignore-assertions kuskokwim_pkg.sv reference/rx_read.sv
rename rx_read rx_read_reference
read_slang --top rx_read --ignore-assertions kuskokwim_pkg.sv mutant/rx_read.sv
rename rx_read rx_read_mutant
proc
memory -nomap
memory_map
opt_clean

# Both copies start equal where reset leaves registers alone, except in the register under test
setundef -zero -init rx_read_reference
setundef -zero -init rx_read_mutant/w:* rx_read_mutant/w:timer_over %d

# Every register but timer_over compared beside the ports. The timeout's output may differ while no request waits.
expose -dff rx_read_reference/w:* rx_read_reference/w:timer_over %d rx_read_mutant/w:* rx_read_mutant/w:timer_over %d
miter -equiv -flatten -make_assert -make_outputs rx_read_reference rx_read_mutant rx_read_miter

read_verilog -formal -sv rx_read_check.sv
prep -top rx_read_check
flatten

[files]
kuskokwim_pkg.sv ${PROOF_RTL}/kuskokwim_pkg.sv
reference/rx_read.sv ${PROOF_COPIES}/reference/rtl/rx_read.sv
mutant/rx_read.sv ${PROOF_COPIES}/mutant/rtl/rx_read.sv
rx_read_check.sv ${PROOF_FORMAL}/rx_read_check.sv
