# The ECO logic sits between registers of the bank. The register outputs that it reads
# arrive after a clock to output of up to 175 ps on loaded nets, with up to 40 ps of
# skew against the capturing register, and the routed wires of cells that join far
# registers add about a third to the delays that synthesis sees. The old D inputs of
# the patched registers carry release 1.0's own paths and arrive late, so each may pass
# one gate only.
create_clock -name clk -period 1111
set_input_delay 400 -clock clk [all_inputs]
set_input_delay 850 -clock clk [get_ports *_d]
set_output_delay 200 -clock clk [all_outputs]
