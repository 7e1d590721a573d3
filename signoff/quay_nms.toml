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
# Each of these moves holds once the registers have been written after reset, so the rtl check's proof from an
# arbitrary start cannot pair them (runs/rtl-1.rst).
[[retimed]]
registers = ["u_suppressor.u_prefilter.last_lanes[0]", "u_suppressor.u_prefilter.read_lanes[0]", "u_suppressor.u_prefilter.data_lanes[0]", "u_suppressor.u_prefilter.compare_lanes[0]"]
reason = "bit 0 of the prefilter's lane masks is loaded with 1 at every write, and synthesis ties it to 1"

[[retimed]]
registers = ["u_box_decoder.s10_k_second[23]"]
reason = "bit 23 of the second K product is a copy of its sign bit 22, and synthesis keeps one register for both"
