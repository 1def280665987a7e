[tasks]
design
mutant
fault
reach

[options]
~reach: mode prove
reach: mode cover
reach: depth 80
multiclock on

[engines]
~reach: abc pdr
reach: smtbmc yices

[script]
read_verilog -sv asap7_async_flop.sv
design: read_slang --extern-modules --top address_fifo cmb_sync.sv cmb_reset_sync.sv cmb_async_fifo.sv address_fifo.sv
reach: read_slang --extern-modules --top address_fifo cmb_sync.sv cmb_reset_sync.sv cmb_async_fifo.sv address_fifo.sv
mutant: read_slang --extern-modules --top address_fifo -D FIFO_MODULE=cmb_async_fifo_mutant cmb_sync.sv cmb_reset_sync.sv m28_request_edge.sv address_fifo.sv
fault: read_slang --extern-modules --top address_fifo -D FIFO_MODULE=cmb_async_fifo_fault cmb_sync.sv cmb_reset_sync.sv fifo_without_handshake.sv address_fifo.sv
read_verilog -formal fifo_contract.v
prep -top fifo_contract

[files]
asap7_async_flop.sv
cmb_sync.sv
cmb_reset_sync.sv
cmb_async_fifo.sv
m28_request_edge.sv
fifo_without_handshake.sv
address_fifo.sv
fifo_contract.v
