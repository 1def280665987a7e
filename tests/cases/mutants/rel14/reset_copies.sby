[tasks]
design
fault
reach

[options]
~reach: mode prove
reach: mode cover
reach: depth 30
multiclock on

[engines]
~reach: abc pdr
reach: smtbmc yices

[script]
read_verilog -sv asap7_async_flop.sv
read_verilog -sv cmb_reset_sync.sv
read_verilog -sv cmb_sync.sv
design: read_verilog -sv -formal reset_copies.sv
reach: read_verilog -sv -formal reset_copies.sv
fault: read_verilog -sv -formal -DCOPIES_WITHOUT_POR reset_copies.sv
prep -top reset_copies

[files]
asap7_async_flop.sv
cmb_reset_sync.sv
cmb_sync.sv
reset_copies.sv
