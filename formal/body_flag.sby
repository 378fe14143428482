# rx_read against its copy whose body decode takes every word of an open packet
[tasks]
writer_rule
no_rule

# Resets act at clock edges here, which keeps the proof to seconds. The mutant is in a decode that only a valid
# word reaches, so where a reset falls within the cycle does not matter to it.
[options]
mode prove
multiclock off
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
setundef -zero -init

# Every register compared beside the ports
expose -dff rx_read_reference rx_read_mutant
miter -equiv -flatten -make_assert -make_outputs rx_read_reference rx_read_mutant rx_read_miter

read_verilog -formal -sv rx_read_check.sv
writer_rule: chparam -set FLAG_RULE 1 rx_read_check
prep -top rx_read_check
flatten

[files]
kuskokwim_pkg.sv ${PROOF_RTL}/kuskokwim_pkg.sv
reference/rx_read.sv ${PROOF_COPIES}/reference/rtl/rx_read.sv
mutant/rx_read.sv ${PROOF_COPIES}/mutant/rtl/rx_read.sv
rx_read_check.sv ${PROOF_FORMAL}/rx_read_check.sv
