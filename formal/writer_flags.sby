# Flags that the receive link writes into the slack buffer
[options]
mode prove
multiclock on
timeout 120

[engines]
abc pdr

[script]
read_slang --top rx_link --ignore-assertions kuskokwim_pkg.sv rx_link.sv
read_verilog -formal -sv rx_link_check.sv
prep -top rx_link_check
flatten

[files]
kuskokwim_pkg.sv ${PROOF_RTL}/kuskokwim_pkg.sv
rx_link.sv ${PROOF_COPIES}/writer/rtl/rx_link.sv
rx_link_check.sv ${PROOF_FORMAL}/rx_link_check.sv
