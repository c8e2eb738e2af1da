`verilator_config
// The shared package holds constants for every unit; the streams use a few.
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/zhpf_pkg.sv"
// Context responses carry four items; each stream reads only its own fields.
lint_off -rule UNUSEDSIGNAL -file "*rtl/stream/write_stream.sv" -match "*wctx_rsp_rdata*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/stream/write_stream.sv" -match "*item0*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/stream/write_stream.sv" -match "*item1*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/stream/write_stream.sv" -match "*item2*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/stream/read_stream.sv" -match "*rctx_rsp_rdata*"
// Only the tag, kind and last flag of payload word 0 are used.
lint_off -rule UNUSEDSIGNAL -file "*rtl/stream/stream_dispatch.sv" -match "*word0_hold*"
// The list limit keeps byte counts and stream offsets below 2^26 bytes.
lint_off -rule UNUSEDSIGNAL -file "*rtl/stream/read_stream.sv" -match "*read_start_bytes*"
// A start is queued by its tag, and its other fields are read from context item 0.
lint_off -rule UNUSEDSIGNAL -file "*rtl/stream/read_stream.sv" -match "*read_start_lane*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/stream/read_stream.sv" -match "*read_start_descriptors*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/stream/read_stream.sv" -match "*read_start_ctx*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/stream/read_stream.sv" -match "*desc_offset*"
// Slot records keep their context for reports; the frame needs only the tag bits.
lint_off -rule UNUSEDSIGNAL -file "*rtl/stream/read_stream.sv" -match "*'send'*"
// Slot reads are credited, so the response queue is never full and the read buffer has no frame end.
lint_off -rule UNUSEDSIGNAL -file "*rtl/stream/read_stream.sv" -match "*response_in_ready*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/stream/read_stream.sv" -match "*buffer_ended*"
// Only producers that must not wait on a queue's pointers use its spare-room flag.
lint_off -rule PINCONNECTEMPTY -file "*rtl/stream/*.sv" -match "*'spare'*"
// Producers that check the spare-room flag never push into a full queue, so in_ready is not needed.
lint_off -rule UNUSEDSIGNAL -file "*rtl/stream/*.sv" -match "*_in_ready'*"
// The slot views exist for the exchange field alone.
lint_off -rule UNUSEDSIGNAL -file "*rtl/stream/read_stream.sv" -match "*'view'*"
// The close fence keeps the low six tag bits only.
lint_off -rule UNUSEDSIGNAL -file "*rtl/stream/write_stream.sv" -match "*fence_tag*"
