rtl/copy_counters.sv
rtl/credit_return.sv
rtl/deflect_arbiter.sv
rtl/descriptor_builder.sv
rtl/descriptor_lists.sv
rtl/descriptor_path.sv
rtl/drain_arbiter.sv
rtl/egress_output.sv
rtl/free_list.sv
rtl/header_builder.sv
rtl/latency_checker.sv
rtl/mod_engine.sv
rtl/mod_slice.sv
rtl/mq_link_stage.sv
rtl/reset_sync.sv
rtl/ring_entry.sv
rtl/ring_node.sv
rtl/sampler_array.sv
rtl/secded_decoder.sv
rtl/secded_encoder.sv
rtl/session_table.sv
rtl/slice_registers.sv
rtl/sram_1p_256x64.sv
rtl/sram_1p_64x256.sv
rtl/sram_2p_128x64.sv
rtl/sync_2ff.sv
rtl/top_registers.sv
rtl/verdict_intake.sv
macros/fakeram7_64x256.v
macros/fakeram_256x64.v
macros/fakeregfile_128x64.v
tb/mod_model_pkg.sv
tb/mod_engine_tb.sv
