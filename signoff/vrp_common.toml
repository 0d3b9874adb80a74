design = "design.json"
related_clocks = [["clk", "lite_clk"]]
patience = 10                       # the port audit alone takes one to two hours at this size

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["rtl/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer in its own clock domain"

[[allow]]
what = "unread_input"
names = [
    "uop_data[92]", "uop_data[93]", "uop_data[94]", "uop_data[95]", "uop_data[96]", "uop_data[97]",
    "uop_data[98]", "uop_data[99]", "uop_data[100]", "uop_data[101]", "uop_data[102]",
    "uop_data[103]", "uop_data[104]", "uop_data[105]", "uop_data[106]", "uop_data[107]",
    "uop_data[108]", "uop_data[109]", "uop_data[110]", "uop_data[111]", "uop_data[112]",
    "uop_data[113]", "uop_data[114]", "uop_data[115]", "uop_data[116]", "uop_data[117]",
    "uop_data[118]", "uop_data[119]", "uop_data[120]", "uop_data[121]", "uop_data[122]",
    "uop_data[123]", "uop_data[124]", "uop_data[125]", "uop_data[126]", "uop_data[127]",
    "uop_data[128]", "uop_data[129]", "uop_data[130]", "uop_data[131]", "uop_data[132]",
    "uop_data[133]", "uop_data[134]", "uop_data[135]", "uop_data[136]", "uop_data[137]",
    "uop_data[138]", "uop_data[139]", "uop_data[140]", "uop_data[141]", "uop_data[142]",
    "uop_data[143]", "uop_data[144]", "uop_data[145]", "uop_data[146]", "uop_data[147]",
    "uop_data[148]", "uop_data[149]", "uop_data[150]", "uop_data[151]", "uop_data[152]",
    "uop_data[153]", "uop_data[154]", "uop_data[155]", "uop_data[156]", "uop_data[157]",
    "uop_data[158]", "uop_data[159]"
]
reason = "micro-op bits 159:92 are reserved and ignored"

[[allow]]
what = "unread_input"
names = [
    "sct_ins_line[25]", "sct_ins_line[26]", "sct_ins_line[27]", "sct_ins_line[28]",
    "sct_ins_line[29]", "sct_ins_line[30]", "sct_ins_line[31]", "sct_ins_line[32]",
    "sct_ins_line[33]", "sct_ins_line[34]", "sct_ins_line[35]", "sct_ins_line[36]",
    "sct_ins_line[37]", "sct_ins_line[38]", "sct_ins_line[39]", "sct_ins_line[40]",
    "sct_ins_line[41]", "sct_ins_line[42]", "sct_ins_line[43]", "sct_ins_line[44]",
    "sct_ins_line[45]", "sct_ins_line[46]", "sct_ins_line[47]", "sct_ins_line[48]",
    "sct_ins_line[49]", "sct_ins_line[50]", "sct_ins_line[51]", "sct_ins_line[52]",
    "sct_ins_line[53]", "sct_ins_line[54]", "sct_ins_line[55]", "sct_ins_line[56]",
    "sct_ins_line[57]", "sct_ins_line[83]", "sct_ins_line[84]", "sct_ins_line[85]",
    "sct_ins_line[86]", "sct_ins_line[87]", "sct_ins_line[88]", "sct_ins_line[89]",
    "sct_ins_line[90]", "sct_ins_line[91]", "sct_ins_line[92]", "sct_ins_line[93]",
    "sct_ins_line[94]", "sct_ins_line[95]", "sct_ins_line[96]", "sct_ins_line[97]",
    "sct_ins_line[98]", "sct_ins_line[99]", "sct_ins_line[100]", "sct_ins_line[101]",
    "sct_ins_line[102]", "sct_ins_line[103]", "sct_ins_line[104]", "sct_ins_line[105]",
    "sct_ins_line[106]", "sct_ins_line[107]", "sct_ins_line[108]", "sct_ins_line[109]",
    "sct_ins_line[110]", "sct_ins_line[111]", "sct_ins_line[112]", "sct_ins_line[113]",
    "sct_ins_line[114]", "sct_ins_line[115]", "sct_ret_line[25]", "sct_ret_line[26]",
    "sct_ret_line[27]", "sct_ret_line[28]", "sct_ret_line[29]", "sct_ret_line[30]",
    "sct_ret_line[31]", "sct_ret_line[32]", "sct_ret_line[33]", "sct_ret_line[34]",
    "sct_ret_line[35]", "sct_ret_line[36]", "sct_ret_line[37]", "sct_ret_line[38]",
    "sct_ret_line[39]", "sct_ret_line[40]", "sct_ret_line[41]", "sct_ret_line[42]",
    "sct_ret_line[43]", "sct_ret_line[44]", "sct_ret_line[45]", "sct_ret_line[46]",
    "sct_ret_line[47]", "sct_ret_line[48]", "sct_ret_line[49]", "sct_ret_line[50]",
    "sct_ret_line[51]", "sct_ret_line[52]", "sct_ret_line[53]", "sct_ret_line[54]",
    "sct_ret_line[55]", "sct_ret_line[56]", "sct_ret_line[57]", "sct_ret_line[83]",
    "sct_ret_line[84]", "sct_ret_line[85]", "sct_ret_line[86]", "sct_ret_line[87]",
    "sct_ret_line[88]", "sct_ret_line[89]", "sct_ret_line[90]", "sct_ret_line[91]",
    "sct_ret_line[92]", "sct_ret_line[93]", "sct_ret_line[94]", "sct_ret_line[95]",
    "sct_ret_line[96]", "sct_ret_line[97]", "sct_ret_line[98]", "sct_ret_line[99]",
    "sct_ret_line[100]", "sct_ret_line[101]", "sct_ret_line[102]", "sct_ret_line[103]",
    "sct_ret_line[104]", "sct_ret_line[105]", "sct_ret_line[106]", "sct_ret_line[107]",
    "sct_ret_line[108]", "sct_ret_line[109]", "sct_ret_line[110]", "sct_ret_line[111]",
    "sct_ret_line[112]", "sct_ret_line[113]", "sct_ret_line[114]", "sct_ret_line[115]"
]
reason = "the filter keeps of each scatter line only its bank, set and 17-bit partial tag, bits 24:0"

[[allow]]
what = "unread_input"
names = [
    "axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"
]
reason = "the two low address bits are ignored for every register"

[[allow]]
what = "unread_input"
names = [
    "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[13]", "axi_wdata[14]",
    "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]",
    "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]",
    "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]",
    "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"
]
reason = "no register has writable bits there: CREDITS [4:0] and [12:8], CONTROL [0]"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after the first placement"

[power]
# The core's bumps stand over the block on a 40 um pitch for each rail, each a 10 um square on
# M9, so each feed is a row of points along each M9 strap of its rail under it. pdn.tcl writes
# these lines to build/vrp/reports/power_sources.toml whenever the outline or grid changes.
sources.VDD = [
    ["M9", 13.290, 6.000],
    ["M9", 13.290, 8.000],
    ["M9", 13.290, 10.000],
    ["M9", 13.290, 12.000],
    ["M9", 13.290, 14.000],
    ["M9", 53.290, 6.000],
    ["M9", 53.290, 8.000],
    ["M9", 53.290, 10.000],
    ["M9", 53.290, 12.000],
    ["M9", 53.290, 14.000],
    ["M9", 93.290, 6.000],
    ["M9", 93.290, 8.000],
    ["M9", 93.290, 10.000],
    ["M9", 93.290, 12.000],
    ["M9", 93.290, 14.000],
    ["M9", 133.290, 6.000],
    ["M9", 133.290, 8.000],
    ["M9", 133.290, 10.000],
    ["M9", 133.290, 12.000],
    ["M9", 133.290, 14.000],
    ["M9", 173.290, 6.000],
    ["M9", 173.290, 8.000],
    ["M9", 173.290, 10.000],
    ["M9", 173.290, 12.000],
    ["M9", 173.290, 14.000],
    ["M9", 213.290, 6.000],
    ["M9", 213.290, 8.000],
    ["M9", 213.290, 10.000],
    ["M9", 213.290, 12.000],
    ["M9", 213.290, 14.000],
    ["M9", 253.290, 6.000],
    ["M9", 253.290, 8.000],
    ["M9", 253.290, 10.000],
    ["M9", 253.290, 12.000],
    ["M9", 253.290, 14.000],
    ["M9", 13.290, 46.000],
    ["M9", 13.290, 48.000],
    ["M9", 13.290, 50.000],
    ["M9", 13.290, 52.000],
    ["M9", 13.290, 54.000],
    ["M9", 53.290, 46.000],
    ["M9", 53.290, 48.000],
    ["M9", 53.290, 50.000],
    ["M9", 53.290, 52.000],
    ["M9", 53.290, 54.000],
    ["M9", 93.290, 46.000],
    ["M9", 93.290, 48.000],
    ["M9", 93.290, 50.000],
    ["M9", 93.290, 52.000],
    ["M9", 93.290, 54.000],
    ["M9", 133.290, 46.000],
    ["M9", 133.290, 48.000],
    ["M9", 133.290, 50.000],
    ["M9", 133.290, 52.000],
    ["M9", 133.290, 54.000],
    ["M9", 173.290, 46.000],
    ["M9", 173.290, 48.000],
    ["M9", 173.290, 50.000],
    ["M9", 173.290, 52.000],
    ["M9", 173.290, 54.000],
    ["M9", 213.290, 46.000],
    ["M9", 213.290, 48.000],
    ["M9", 213.290, 50.000],
    ["M9", 213.290, 52.000],
    ["M9", 213.290, 54.000],
    ["M9", 253.290, 46.000],
    ["M9", 253.290, 48.000],
    ["M9", 253.290, 50.000],
    ["M9", 253.290, 52.000],
    ["M9", 253.290, 54.000],
    ["M9", 13.290, 86.000],
    ["M9", 13.290, 88.000],
    ["M9", 13.290, 90.000],
    ["M9", 13.290, 92.000],
    ["M9", 13.290, 94.000],
    ["M9", 53.290, 86.000],
    ["M9", 53.290, 88.000],
    ["M9", 53.290, 90.000],
    ["M9", 53.290, 92.000],
    ["M9", 53.290, 94.000],
    ["M9", 93.290, 86.000],
    ["M9", 93.290, 88.000],
    ["M9", 93.290, 90.000],
    ["M9", 93.290, 92.000],
    ["M9", 93.290, 94.000],
    ["M9", 133.290, 86.000],
    ["M9", 133.290, 88.000],
    ["M9", 133.290, 90.000],
    ["M9", 133.290, 92.000],
    ["M9", 133.290, 94.000],
    ["M9", 173.290, 86.000],
    ["M9", 173.290, 88.000],
    ["M9", 173.290, 90.000],
    ["M9", 173.290, 92.000],
    ["M9", 173.290, 94.000],
    ["M9", 213.290, 86.000],
    ["M9", 213.290, 88.000],
    ["M9", 213.290, 90.000],
    ["M9", 213.290, 92.000],
    ["M9", 213.290, 94.000],
    ["M9", 253.290, 86.000],
    ["M9", 253.290, 88.000],
    ["M9", 253.290, 90.000],
    ["M9", 253.290, 92.000],
    ["M9", 253.290, 94.000],
    ["M9", 13.290, 126.000],
    ["M9", 13.290, 128.000],
    ["M9", 13.290, 130.000],
    ["M9", 13.290, 132.000],
    ["M9", 13.290, 134.000],
    ["M9", 53.290, 126.000],
    ["M9", 53.290, 128.000],
    ["M9", 53.290, 130.000],
    ["M9", 53.290, 132.000],
    ["M9", 53.290, 134.000],
    ["M9", 93.290, 126.000],
    ["M9", 93.290, 128.000],
    ["M9", 93.290, 130.000],
    ["M9", 93.290, 132.000],
    ["M9", 93.290, 134.000],
    ["M9", 133.290, 126.000],
    ["M9", 133.290, 128.000],
    ["M9", 133.290, 130.000],
    ["M9", 133.290, 132.000],
    ["M9", 133.290, 134.000],
    ["M9", 13.290, 166.000],
    ["M9", 13.290, 168.000],
    ["M9", 13.290, 170.000],
    ["M9", 13.290, 172.000],
    ["M9", 13.290, 174.000],
    ["M9", 53.290, 166.000],
    ["M9", 53.290, 168.000],
    ["M9", 53.290, 170.000],
    ["M9", 53.290, 172.000],
    ["M9", 53.290, 174.000],
    ["M9", 93.290, 166.000],
    ["M9", 93.290, 168.000],
    ["M9", 93.290, 170.000],
    ["M9", 93.290, 172.000],
    ["M9", 93.290, 174.000],
    ["M9", 133.290, 166.000],
    ["M9", 133.290, 168.000],
    ["M9", 133.290, 170.000],
    ["M9", 133.290, 172.000],
    ["M9", 133.290, 174.000]
]
sources.VSS = [
    ["M9", 28.580, 26.000],
    ["M9", 28.580, 28.000],
    ["M9", 28.580, 30.000],
    ["M9", 28.580, 32.000],
    ["M9", 28.580, 34.000],
    ["M9", 68.580, 26.000],
    ["M9", 68.580, 28.000],
    ["M9", 68.580, 30.000],
    ["M9", 68.580, 32.000],
    ["M9", 68.580, 34.000],
    ["M9", 108.580, 26.000],
    ["M9", 108.580, 28.000],
    ["M9", 108.580, 30.000],
    ["M9", 108.580, 32.000],
    ["M9", 108.580, 34.000],
    ["M9", 148.580, 26.000],
    ["M9", 148.580, 28.000],
    ["M9", 148.580, 30.000],
    ["M9", 148.580, 32.000],
    ["M9", 148.580, 34.000],
    ["M9", 188.580, 26.000],
    ["M9", 188.580, 28.000],
    ["M9", 188.580, 30.000],
    ["M9", 188.580, 32.000],
    ["M9", 188.580, 34.000],
    ["M9", 228.580, 26.000],
    ["M9", 228.580, 28.000],
    ["M9", 228.580, 30.000],
    ["M9", 228.580, 32.000],
    ["M9", 228.580, 34.000],
    ["M9", 268.580, 26.000],
    ["M9", 268.580, 28.000],
    ["M9", 268.580, 30.000],
    ["M9", 268.580, 32.000],
    ["M9", 268.580, 34.000],
    ["M9", 28.580, 66.000],
    ["M9", 28.580, 68.000],
    ["M9", 28.580, 70.000],
    ["M9", 28.580, 72.000],
    ["M9", 28.580, 74.000],
    ["M9", 68.580, 66.000],
    ["M9", 68.580, 68.000],
    ["M9", 68.580, 70.000],
    ["M9", 68.580, 72.000],
    ["M9", 68.580, 74.000],
    ["M9", 108.580, 66.000],
    ["M9", 108.580, 68.000],
    ["M9", 108.580, 70.000],
    ["M9", 108.580, 72.000],
    ["M9", 108.580, 74.000],
    ["M9", 148.580, 66.000],
    ["M9", 148.580, 68.000],
    ["M9", 148.580, 70.000],
    ["M9", 148.580, 72.000],
    ["M9", 148.580, 74.000],
    ["M9", 188.580, 66.000],
    ["M9", 188.580, 68.000],
    ["M9", 188.580, 70.000],
    ["M9", 188.580, 72.000],
    ["M9", 188.580, 74.000],
    ["M9", 228.580, 66.000],
    ["M9", 228.580, 68.000],
    ["M9", 228.580, 70.000],
    ["M9", 228.580, 72.000],
    ["M9", 228.580, 74.000],
    ["M9", 268.580, 66.000],
    ["M9", 268.580, 68.000],
    ["M9", 268.580, 70.000],
    ["M9", 268.580, 72.000],
    ["M9", 268.580, 74.000],
    ["M9", 28.580, 106.000],
    ["M9", 28.580, 108.000],
    ["M9", 28.580, 110.000],
    ["M9", 28.580, 112.000],
    ["M9", 28.580, 114.000],
    ["M9", 68.580, 106.000],
    ["M9", 68.580, 108.000],
    ["M9", 68.580, 110.000],
    ["M9", 68.580, 112.000],
    ["M9", 68.580, 114.000],
    ["M9", 108.580, 106.000],
    ["M9", 108.580, 108.000],
    ["M9", 108.580, 110.000],
    ["M9", 108.580, 112.000],
    ["M9", 108.580, 114.000],
    ["M9", 148.580, 106.000],
    ["M9", 148.580, 108.000],
    ["M9", 148.580, 110.000],
    ["M9", 148.580, 112.000],
    ["M9", 148.580, 114.000],
    ["M9", 188.580, 106.000],
    ["M9", 188.580, 108.000],
    ["M9", 188.580, 110.000],
    ["M9", 228.580, 106.000],
    ["M9", 228.580, 108.000],
    ["M9", 228.580, 110.000],
    ["M9", 268.580, 106.000],
    ["M9", 268.580, 108.000],
    ["M9", 268.580, 110.000],
    ["M9", 28.580, 146.000],
    ["M9", 28.580, 148.000],
    ["M9", 28.580, 150.000],
    ["M9", 28.580, 152.000],
    ["M9", 28.580, 154.000],
    ["M9", 68.580, 146.000],
    ["M9", 68.580, 148.000],
    ["M9", 68.580, 150.000],
    ["M9", 68.580, 152.000],
    ["M9", 68.580, 154.000],
    ["M9", 108.580, 146.000],
    ["M9", 108.580, 148.000],
    ["M9", 108.580, 150.000],
    ["M9", 108.580, 152.000],
    ["M9", 108.580, 154.000],
    ["M9", 148.580, 146.000],
    ["M9", 148.580, 148.000],
    ["M9", 148.580, 150.000],
    ["M9", 148.580, 152.000],
    ["M9", 148.580, 154.000],
    ["M9", 28.580, 186.000],
    ["M9", 28.580, 188.000],
    ["M9", 28.580, 190.000],
    ["M9", 28.580, 192.000],
    ["M9", 28.580, 194.000],
    ["M9", 68.580, 186.000],
    ["M9", 68.580, 188.000],
    ["M9", 68.580, 190.000],
    ["M9", 68.580, 192.000],
    ["M9", 68.580, 194.000],
    ["M9", 108.580, 186.000],
    ["M9", 108.580, 188.000],
    ["M9", 108.580, 190.000],
    ["M9", 108.580, 192.000],
    ["M9", 108.580, 194.000],
    ["M9", 148.580, 186.000],
    ["M9", 148.580, 188.000],
    ["M9", 148.580, 190.000],
    ["M9", 148.580, 192.000],
    ["M9", 148.580, 194.000]
]
