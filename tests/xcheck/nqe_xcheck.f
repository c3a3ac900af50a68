models/ICGx2_ASAP7_75t_L.sv
models/fakeram7_128x64.sv
models/fakeram7_64x256.sv
models/fakeram_256x128.sv
models/fakeregfile_128x64.sv
models/fakeregfile_64x64.sv
rtl/nqe_arbiter.sv
rtl/nqe_axi_write.sv
rtl/nqe_clock_gate.sv
rtl/nqe_completion_in.sv
rtl/nqe_doorbell.sv
rtl/nqe_fetch.sv
rtl/nqe_fetch_buffer.sv
rtl/nqe_interrupts.sv
rtl/nqe_post.sv
rtl/nqe_queue_pointers.sv
rtl/nqe_registers.sv
rtl/nqe_reset_tree.sv
rtl/nqe_ring_crossing.sv
rtl/nqe_ring_node.sv
rtl/nqe_sram_coalescing.sv
rtl/nqe_sram_fetch_buffer.sv
rtl/nqe_sram_queue_context.sv
rtl/nqe_sram_staging.sv
rtl/nqe_sram_tag_context.sv
rtl/nqe_sram_tag_table.sv
rtl/nqe_sync.sv
rtl/nqe_tags.sv
rtl/nqe_validate.sv
rtl/nqe.sv
tests/xcheck/nqe_xcheck_tb.sv
