[tasks]
result
result_fault
result_reach
address

[options]
~result_reach: mode prove
result_reach: mode cover
result_reach: depth 60
multiclock on

[engines]
~result_reach: abc pdr
result_reach: smtbmc yices

[script]
read_verilog -sv asap7_async_flop.sv
result: read_slang --extern-modules --top fifo_miter cmb_sync.sv cmb_reset_sync.sv cmb_async_fifo.sv m94_read_hold.sv fifo_miter.sv
result_fault: read_slang --extern-modules --top fifo_miter -D SEPARATE_RESETS cmb_sync.sv cmb_reset_sync.sv cmb_async_fifo.sv m94_read_hold.sv fifo_miter.sv
result_reach: read_slang --extern-modules --top fifo_miter cmb_sync.sv cmb_reset_sync.sv cmb_async_fifo.sv m94_read_hold.sv fifo_miter.sv
address: read_slang --extern-modules --top fifo_miter -D WRITE_ON_HCLK cmb_sync.sv cmb_reset_sync.sv cmb_async_fifo.sv m28_request_edge.sv fifo_miter.sv
prep -top fifo_miter
memory_map
opt_clean
setundef -init -zero

[files]
asap7_async_flop.sv
cmb_sync.sv
cmb_reset_sync.sv
cmb_async_fifo.sv
m94_read_hold.sv
m28_request_edge.sv
fifo_miter.sv
