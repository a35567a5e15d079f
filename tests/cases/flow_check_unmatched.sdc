# A vrf_slice constraint file with one port name that the design lacks, which
# the flow check must reject.
source flow/constraints/vrf_slice.func.sdc
set_input_delay 100 -clock clk [get_ports ex_opcode*]
