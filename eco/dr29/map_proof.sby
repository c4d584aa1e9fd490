[tasks]
prove
narrow
cover
planted

[options]
prove: mode prove
prove: depth 12
narrow: mode prove
narrow: depth 12
cover: mode cover
cover: depth 12
planted: mode prove
planted: depth 12

[engines]
smtbmc z3

[script]
read_verilog -lib <<EOT
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
EOT
~narrow: read_slang --top ela_map_check ela_clock_gate.sv ela_comparator.sv ela_port.sv ela_matrix.sv ela_sequencer.sv ela_capture.sv ela_regbus.sv map_check.sv
# Two comparators a port, the fewest that the design accepts
narrow: read_slang --top ela_map_check -G CMP_PER_PORT=2 ela_clock_gate.sv ela_comparator.sv ela_port.sv ela_matrix.sv ela_sequencer.sv ela_capture.sv ela_regbus.sv map_check.sv
prep -top ela_map_check
# Step the falling-edge macro registers with the rising edge. Nothing that the checks read comes from them.
setparam -set CLK_POLARITY 1 t:$dff r:CLK_POLARITY=0

[files]
map_check.sv
../../build/dr29/src/rtl/ela_clock_gate.sv
../../build/dr29/src/rtl/ela_comparator.sv
../../build/dr29/src/rtl/ela_port.sv
../../build/dr29/src/rtl/ela_matrix.sv
../../build/dr29/src/rtl/ela_sequencer.sv
../../build/dr29/src/rtl/ela_capture.sv
../../build/dr29/src/rtl/ela_regbus.sv
prove: ../../build/dr29/map_proof/node/ela_readable.svh
narrow: ../../build/dr29/map_proof/node/ela_readable.svh
cover: ../../build/dr29/map_proof/node/ela_readable.svh
planted: ../../build/dr29/map_proof/planted/ela_readable.svh
