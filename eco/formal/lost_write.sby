[tasks]
prove
flag
cover

[options]
prove: mode prove
flag: mode prove
cover: mode cover
cover: depth 30
multiclock off

[engines]
prove: abc pdr
flag: abc pdr
cover: smtbmc yices

# prove holds release 1.2's properties and the LOAD read to release 1.2's
# environment, flag the lost-write properties and the lemmas on the FIFO's
# pointers to the one with the reset shapes
[script]
read -formal bridge_next.v
read -formal -sv bridge_step.sv
read -formal -sv lost_write_check.sv
prep -top lost_write_check
prove: chformal -remove lost_write_check/bus_reset_held lost_write_check/bus_crossing_held lost_write_check/engine_crossing_held lost_write_check/engine_reset_before_j
prove: chformal -remove lost_write_check/lost_write_flagged lost_write_check/pop_of_pushed_entry lost_write_check/lemma_*
flag: chformal -remove lost_write_check/error_* lost_write_check/okay_* lost_write_check/no_error_slave_register lost_write_check/load_reads_flag

[files]
bridge_next.v
bridge_step.sv
lost_write_check.sv
