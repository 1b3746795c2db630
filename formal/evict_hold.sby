[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 12
cover: mode cover
cover: depth 40

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang --top evict_hold_env stubs.sv vqm_clocks.sv vqm_evict_pick.sv vqm_evict.sv evict_hold_env.sv
prep -top evict_hold_env
flatten
delete evict_hold_env/u_evict.beat_overwritten evict_hold_env/u_evict.done_without_bundle evict_hold_env/u_evict.finish_before_done evict_hold_env/u_evict.header_overwritten
delete evict_hold_env/u_evict.kept_cell_twice evict_hold_env/u_evict.open_beyond_region evict_hold_env/u_evict.take_overtaken evict_hold_env/u_evict.take_record_lost
delete evict_hold_env/u_evict.unwritten_over_three evict_hold_env/u_evict.word_queue_overflow

[files]
stubs.sv
evict_hold_env.sv
../rtl/vqm_clocks.sv
../rtl/vqm_evict_pick.sv
../rtl/vqm_evict.sv
