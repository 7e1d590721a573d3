# The top feeds the supplies where its M8 straps cross the M7 pins; scripts/feed_points.tcl writes the points.
include = ["signoff/quay_nms.limits.toml", "signoff/feed_points-$variant.toml"]
name = "quay_nms-$variant"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/quay_nms/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/quay_nms/$variant/6_final.odb"
gds = "build/flow/results/asap7/quay_nms/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# In func the scan ports keep the shift budget of 30% of their chain's clock (constraints/func.sdc).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["vox_sync_req"]
to = ["u_voxelizer_handshake.u_sync_req.stage1"]
reason = "voxelizer request level, asynchronous to clk_core (doc/interface.rst, voxelizer handshake)"

[[crossing]]
scheme = "synchroniser"
from = ["vox_done_ack"]
to = ["u_voxelizer_handshake.u_done_ack.stage1"]
reason = "voxelizer acknowledge level, asynchronous to clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_box_output.read_gray", "u_box_output.read_pointer[3]", "u_box_output.write_gray", "u_box_output.write_pointer[3]"]
reason = "Gray-coded pointers of the kept-box FIFO, two stages each way"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_core.stage1", "u_reset_sys.stage1"]
reason = "rst_n is synchronised on both edges in each domain (doc/interface.rst, reset)"

[[crossing]]
scheme = "qualified"
from = ["u_box_output.fifo_words"]
to = ["u_box_output.out_data", "u_box_output.out_trailer"]
reason = "FIFO words, read only after the synchronised write pointer shows them written"

# RESERVED BITS
[[allow]]
what = "unread_input"
names = ["s_head_tdata[88]", "s_head_tdata[89]", "s_head_tdata[90]", "s_head_tdata[91]", "s_head_tdata[92]", "s_head_tdata[93]", "s_head_tdata[94]", "s_head_tdata[95]", "s_head_tdata[96]", "s_head_tdata[97]", "s_head_tdata[98]", "s_head_tdata[99]", "s_head_tdata[100]", "s_head_tdata[101]", "s_head_tdata[102]", "s_head_tdata[103]", "s_head_tdata[104]", "s_head_tdata[105]", "s_head_tdata[106]", "s_head_tdata[107]", "s_head_tdata[108]", "s_head_tdata[109]", "s_head_tdata[110]", "s_head_tdata[111]", "s_head_tdata[112]", "s_head_tdata[113]", "s_head_tdata[114]", "s_head_tdata[115]", "s_head_tdata[116]", "s_head_tdata[117]", "s_head_tdata[118]", "s_head_tdata[119]", "s_head_tdata[120]", "s_head_tdata[121]", "s_head_tdata[122]", "s_head_tdata[123]", "s_head_tdata[124]", "s_head_tdata[125]", "s_head_tdata[126]", "s_head_tdata[127]"]
reason = "bits 127:88 of a head beat are reserved in both the cell and the configuration format and are ignored (doc/interface.rst)"

[[allow]]
what = "constant_output"
names = ["m_box_tdata[126]", "m_box_tdata[127]", "m_box_tdata[107]"]
reason = "bits 127:126 are zero in the kept-box and the trailer format, and bit 107 is bit 11 of size_z, whose table tops out at 1,397 (doc/interface.rst)"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and the chains are stitched after global placement"

# REGISTERS THAT SYNTHESIS MOVES
# Each entry names the RTL bits that synthesis merges with a register of the same next state, ties to a constant or
# moves across a table. Each move holds once the registers have been written after reset, so the rtl check's proof
# from an arbitrary start cannot pair them (runs/rtl-1.rst, rtl-3.rst).
[[retimed]]
registers = ["u_suppressor.u_prefilter.last_lanes[0]", "u_suppressor.u_prefilter.read_lanes[0]", "u_suppressor.u_prefilter.data_lanes[0]", "u_suppressor.u_prefilter.compare_lanes[0]"]
reason = "bit 0 of the prefilter's lane masks is loaded with 1 at every write, and synthesis ties it to 1"

[[retimed]]
registers = ["u_box_decoder.s10_k_first[23]", "u_box_decoder.s10_k_second[23]"]
reason = "bit 23 of each K product is a copy of its sign bit 22, and synthesis keeps one register for both"

[[retimed]]
registers = ["box_ux[13]", "box_ux[14]", "box_ux[15]", "box_uy[13]", "box_uy[14]", "box_uy[15]", "box_vx[13]", "box_vx[14]", "box_vx[15]", "box_vy[13]", "box_vy[14]", "box_vy[15]", "clip_a_ux[12]", "clip_a_ux[13]", "clip_a_ux[14]", "clip_a_uy[12]", "clip_a_uy[13]", "clip_a_uy[14]", "clip_a_vx[12]", "clip_a_vx[13]", "clip_a_vx[14]", "clip_a_vy[12]", "clip_a_vy[13]", "clip_a_vy[14]", "m_box_tdata[60]", "m_box_tdata[61]", "m_box_tdata[62]", "m_box_tdata[76]", "m_box_tdata[77]", "m_box_tdata[78]", "m_box_tdata[92]", "m_box_tdata[93]", "m_box_tdata[94]", "u_box_decoder.s10_ux[13]", "u_box_decoder.s10_ux[14]", "u_box_decoder.s10_ux[15]", "u_box_decoder.s10_uy[13]", "u_box_decoder.s10_uy[14]", "u_box_decoder.s10_uy[15]", "u_box_decoder.s10_vx[13]", "u_box_decoder.s10_vx[14]", "u_box_decoder.s10_vx[15]", "u_box_decoder.s10_vy[13]", "u_box_decoder.s10_vy[14]", "u_box_decoder.s10_vy[15]", "u_box_output.fifo_words[60]", "u_box_output.fifo_words[61]", "u_box_output.fifo_words[62]", "u_box_output.fifo_words[76]", "u_box_output.fifo_words[77]", "u_box_output.fifo_words[78]", "u_box_output.fifo_words[92]", "u_box_output.fifo_words[93]", "u_box_output.fifo_words[94]", "u_box_output.fifo_words[189]", "u_box_output.fifo_words[190]", "u_box_output.fifo_words[191]", "u_box_output.fifo_words[205]", "u_box_output.fifo_words[206]", "u_box_output.fifo_words[207]", "u_box_output.fifo_words[221]", "u_box_output.fifo_words[222]", "u_box_output.fifo_words[223]", "u_box_output.fifo_words[318]", "u_box_output.fifo_words[319]", "u_box_output.fifo_words[320]", "u_box_output.fifo_words[334]", "u_box_output.fifo_words[335]", "u_box_output.fifo_words[336]", "u_box_output.fifo_words[350]", "u_box_output.fifo_words[351]", "u_box_output.fifo_words[352]", "u_box_output.fifo_words[447]", "u_box_output.fifo_words[448]", "u_box_output.fifo_words[449]", "u_box_output.fifo_words[463]", "u_box_output.fifo_words[464]", "u_box_output.fifo_words[465]", "u_box_output.fifo_words[479]", "u_box_output.fifo_words[480]", "u_box_output.fifo_words[481]", "u_box_output.fifo_words[576]", "u_box_output.fifo_words[577]", "u_box_output.fifo_words[578]", "u_box_output.fifo_words[592]", "u_box_output.fifo_words[593]", "u_box_output.fifo_words[594]", "u_box_output.fifo_words[608]", "u_box_output.fifo_words[609]", "u_box_output.fifo_words[610]", "u_box_output.fifo_words[705]", "u_box_output.fifo_words[706]", "u_box_output.fifo_words[707]", "u_box_output.fifo_words[721]", "u_box_output.fifo_words[722]", "u_box_output.fifo_words[723]", "u_box_output.fifo_words[737]", "u_box_output.fifo_words[738]", "u_box_output.fifo_words[739]", "u_box_output.fifo_words[834]", "u_box_output.fifo_words[835]", "u_box_output.fifo_words[836]", "u_box_output.fifo_words[850]", "u_box_output.fifo_words[851]", "u_box_output.fifo_words[852]", "u_box_output.fifo_words[866]", "u_box_output.fifo_words[867]", "u_box_output.fifo_words[868]", "u_box_output.fifo_words[963]", "u_box_output.fifo_words[964]", "u_box_output.fifo_words[965]", "u_box_output.fifo_words[979]", "u_box_output.fifo_words[980]", "u_box_output.fifo_words[981]", "u_box_output.fifo_words[995]", "u_box_output.fifo_words[996]", "u_box_output.fifo_words[997]", "u_box_output.stage_word[60]", "u_box_output.stage_word[61]", "u_box_output.stage_word[62]", "u_box_output.stage_word[76]", "u_box_output.stage_word[77]", "u_box_output.stage_word[78]", "u_box_output.stage_word[92]", "u_box_output.stage_word[93]", "u_box_output.stage_word[94]", "u_suppressor.p_shape[44]", "u_suppressor.p_shape[45]", "u_suppressor.p_shape[46]", "u_suppressor.p_shape[60]", "u_suppressor.p_shape[61]", "u_suppressor.p_shape[62]", "u_suppressor.p_shape[76]", "u_suppressor.p_shape[77]", "u_suppressor.p_shape[78]", "u_suppressor.p_shape[92]", "u_suppressor.p_shape[93]", "u_suppressor.p_shape[94]"]
reason = "bits 15 to 13 of the decoded ux, uy, vx and vy fields are copies of bit 12, their sign, in every register that carries them from the decoder to the output, and synthesis keeps one register for each field's copies"

[[retimed]]
registers = ["gen_clip[0].u_clip_unit.base_offset_p4", "gen_clip[0].u_clip_unit.base_slot[0]", "gen_clip[0].u_clip_unit.consume_edge[1]", "gen_clip[0].u_clip_unit.corner_place_slot[0]", "gen_clip[0].u_clip_unit.corner_place_slot[1]", "gen_clip[0].u_clip_unit.corner_tau_negative", "gen_clip[0].u_clip_unit.den_hold_slot[0]", "gen_clip[0].u_clip_unit.den_hold_slot[1]", "gen_clip[0].u_clip_unit.den_normal_slot[0]", "gen_clip[0].u_clip_unit.den_normal_slot[1]", "gen_clip[0].u_clip_unit.den_update_slot[0]", "gen_clip[0].u_clip_unit.den_update_slot[1]", "gen_clip[0].u_clip_unit.den_value_slot[0]", "gen_clip[0].u_clip_unit.den_value_slot[1]", "gen_clip[0].u_clip_unit.low_unit1", "gen_clip[0].u_clip_unit.role_crossing0[3]", "gen_clip[0].u_clip_unit.seed_slot[0]", "gen_clip[0].u_clip_unit.seed_slot[1]", "gen_clip[0].u_clip_unit.step[0]", "gen_clip[0].u_clip_unit.step[1]", "gen_clip[0].u_clip_unit.vertex_place_slot[0]", "gen_clip[0].u_clip_unit.vertex_place_slot[1]", "gen_clip[0].u_clip_unit.whole_odd"]
reason = "the clipping unit's slot registers take the next step less a constant, so bits whose constants agree modulo 2, 4 or 8 have the same next state as each other or as the step counter's low bits, and synthesis keeps one register for each such set"

[[retimed]]
registers = ["gen_clip[0].u_clip_unit.corner_place", "gen_clip[0].u_clip_unit.den_correction", "gen_clip[0].u_clip_unit.vertex_place"]
reason = "den_correction, vertex_place and corner_place decode the same steps as den_hold, corner_load and den_error, and synthesis keeps one register for each pair"

[[retimed]]
registers = ["gen_clip[0].u_clip_unit.u_lane1.numerator_den_negative"]
reason = "both crossing lanes load the same denominator sign with the same enable, and synthesis keeps lane 0's register"

[[retimed]]
registers = ["gen_clip[0].u_clip_unit.den_read_slot[0]", "gen_clip[0].u_clip_unit.den_read_slot[1]"]
reason = "the denominator read slot is the read address of the inverse and position stores, and synthesis folds it into the address registers that it builds for them"

[[retimed]]
registers = ["u_box_output.gen_sync[3].u_read_gray.d", "u_box_output.gen_sync[3].u_write_gray.d"]
reason = "the top bit of each Gray pointer of the output FIFO equals the top bit of its binary pointer, and synthesis keeps the binary pointer's register"

[[retimed]]
registers = ["u_candidate_sorter.read_data[20]", "u_candidate_sorter.read_data[21]", "u_candidate_sorter.read_data[22]", "u_candidate_sorter.read_data[23]", "u_candidate_sorter.read_data[24]", "u_candidate_sorter.read_data[25]", "u_candidate_sorter.read_data[26]", "u_candidate_sorter.read_score[7]"]
reason = "the sorter's read score is loaded with bits 27 to 20 of the same head word as its read data, and synthesis keeps one register for each bit"

[[retimed]]
registers = ["u_row_buffers.mid_index_1[0]", "u_row_buffers.mid_index_2[0]"]
reason = "bit 0 of the mid heatmap row's read select is the read column's bit 8, as in the top row's select, and synthesis keeps the top row's registers"

[[retimed]]
registers = ["u_head_input.pass_limit[0]", "u_head_input.pass_width[0]", "u_head_input.pass_width[1]", "u_head_input.pass_width[2]", "u_head_input.pass_width[3]", "u_head_input.pass_width[4]", "u_head_input.pass_width[5]", "u_head_input.pass_width[6]", "u_head_input.pass_width[7]", "u_head_input.pass_width[8]", "u_head_input.pass_width[9]"]
reason = "the pass width and bit 0 of the pass limit are loaded with the same record bits, under the same enable, as the pass record, and synthesis keeps the pass record's registers"

[[retimed]]
registers = ["u_peak_picker.s1_col[8]", "u_peak_picker.s2_col[8]"]
reason = "bit 8 of the peak picker's column in stages 1 and 2 takes the window column's bit 8 as bit 0 of the row buffers' regression read select does, and synthesis keeps the row buffers' registers"

[[retimed]]
registers = ["keep_valid", "u_suppressor.write_late"]
reason = "the keep pulse (keep_valid) is loaded like the suppressor's bypass flag, and the late-write flag like the output stage's valid, and synthesis keeps one register of each pair"

[[retimed]]
registers = ["gen_clip[0].u_clip_unit.u_denominator.mantissa[7]", "gen_clip[0].u_clip_unit.u_denominator.mantissa[8]", "gen_clip[0].u_clip_unit.u_denominator.mantissa[9]", "gen_clip[0].u_clip_unit.u_denominator.mantissa[10]", "gen_clip[0].u_clip_unit.u_denominator.mantissa[11]", "gen_clip[0].u_clip_unit.u_denominator.mantissa[12]", "gen_clip[0].u_clip_unit.u_denominator.mantissa[13]", "gen_clip[0].u_clip_unit.u_denominator.mantissa[14]"]
reason = "the reciprocal table reads bits 14 to 7 of the normalised mantissa, and synthesis moves a copy of those bits to the table output (den_seed_value registers), keeping the mantissa register itself for the multiplier"
