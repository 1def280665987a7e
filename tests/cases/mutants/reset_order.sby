[tasks]
design
fault
reach

[options]
~reach: mode prove
reach: mode cover
reach: depth 20
multiclock on

[engines]
~reach: abc pdr
reach: smtbmc yices

[script]
read_verilog -sv asap7_async_flop.sv
read_verilog -sv cmb_reset_sync.sv
design: read_verilog -sv -formal reset_order.sv
reach: read_verilog -sv -formal reset_order.sv
fault: read_verilog -sv -formal -DWEST_WITHOUT_POR reset_order.sv
prep -top reset_order

[files]
asap7_async_flop.sv
cmb_reset_sync.sv
reset_order.sv
