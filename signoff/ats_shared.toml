# Sections shared by every configuration of the block: the memories' models, the crossings, the scan ports
# that layout adds and the reserved fields.

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# CLOCKS AND CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous to clk; both edges pass two flip-flops in the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "configuration reset pin, asynchronous to cfg_clk; both edges pass two flip-flops in the cfg_clk domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in shift the reset pins bypass the synchronizers and are held by the tester"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after the floorplan"

# RESERVED FIELDS
[[allow]]
what = "unread_input"
names = [
  "treq_data[48]", "treq_data[49]", "treq_data[50]", "treq_data[51]", "treq_data[52]", "treq_data[53]", "treq_data[54]", "treq_data[55]",
  "treq_data[56]", "treq_data[57]", "treq_data[58]", "treq_data[59]", "treq_data[60]", "treq_data[61]", "treq_data[62]", "treq_data[63]",
  "treq_data[116]", "treq_data[117]", "treq_data[118]", "treq_data[119]", "treq_data[120]", "treq_data[121]", "treq_data[122]", "treq_data[123]",
  "treq_data[124]", "treq_data[125]", "treq_data[126]", "treq_data[127]", "icpl_data[35]", "icpl_data[36]", "icpl_data[37]", "icpl_data[38]",
  "icpl_data[39]", "icpl_data[40]", "icpl_data[41]", "icpl_data[42]", "icpl_data[43]", "icpl_data[44]", "icpl_data[45]", "icpl_data[46]",
  "icpl_data[47]", "icpl_data[48]", "icpl_data[49]", "icpl_data[50]", "icpl_data[51]", "icpl_data[52]", "icpl_data[53]", "icpl_data[54]",
  "icpl_data[55]", "icpl_data[56]", "icpl_data[57]", "icpl_data[58]", "icpl_data[59]", "icpl_data[60]", "icpl_data[61]", "icpl_data[62]",
  "icpl_data[63]", "fill_data[141]", "fill_data[142]", "fill_data[143]", "fill_data[144]", "fill_data[145]", "fill_data[146]", "fill_data[147]",
  "fill_data[148]", "fill_data[149]", "fill_data[150]", "fill_data[151]", "fill_data[152]", "fill_data[153]", "fill_data[154]", "fill_data[155]",
  "fill_data[156]", "fill_data[157]", "fill_data[158]", "fill_data[159]", "fill_data[160]", "fill_data[161]", "fill_data[162]", "fill_data[163]",
  "fill_data[164]", "fill_data[165]", "fill_data[166]", "fill_data[167]", "fill_data[168]", "fill_data[169]", "fill_data[170]", "fill_data[171]",
  "fill_data[172]", "fill_data[173]", "fill_data[174]", "fill_data[175]", "fill_data[176]", "fill_data[177]", "fill_data[178]", "fill_data[179]",
  "fill_data[180]", "fill_data[181]", "fill_data[182]", "fill_data[183]", "fill_data[184]", "fill_data[185]", "fill_data[186]", "fill_data[187]",
  "fill_data[188]", "fill_data[189]", "fill_data[190]", "fill_data[191]", "fill_data[192]", "fill_data[193]", "fill_data[194]", "fill_data[195]",
  "fill_data[196]", "fill_data[197]", "fill_data[198]", "fill_data[199]", "fill_data[200]", "fill_data[201]", "fill_data[202]", "fill_data[203]",
  "fill_data[204]", "fill_data[205]", "fill_data[206]", "fill_data[207]", "fill_data[208]", "fill_data[209]", "fill_data[210]", "fill_data[211]",
  "fill_data[212]", "fill_data[213]", "fill_data[214]", "fill_data[215]", "fill_data[216]", "fill_data[217]", "fill_data[218]", "fill_data[219]",
  "fill_data[220]", "fill_data[221]", "fill_data[222]", "fill_data[223]", "fill_data[224]", "fill_data[225]", "fill_data[226]", "fill_data[227]",
  "fill_data[228]", "fill_data[229]", "fill_data[230]", "fill_data[231]", "fill_data[232]", "fill_data[233]", "fill_data[234]", "fill_data[235]",
  "fill_data[236]", "fill_data[237]", "fill_data[238]", "fill_data[239]", "fill_data[240]", "fill_data[241]", "fill_data[242]", "fill_data[243]",
  "fill_data[244]", "fill_data[245]", "fill_data[246]", "fill_data[247]", "fill_data[248]", "fill_data[249]", "fill_data[250]", "fill_data[251]",
  "fill_data[252]", "fill_data[253]", "fill_data[254]", "fill_data[255]",
]
reason = "reserved fields of the request, Invalidate Completion and fill formats, which the interface specification says are ignored"

[[allow]]
what = "constant_output"
names = [
  "ireq_data[5]", "ireq_data[6]", "ireq_data[7]", "ireq_data[35]", "ireq_data[36]", "ireq_data[37]", "ireq_data[38]", "ireq_data[39]",
  "ireq_data[40]", "ireq_data[41]", "ireq_data[42]", "ireq_data[43]", "ireq_data[44]", "ireq_data[45]", "ireq_data[46]", "ireq_data[47]",
  "ireq_data[48]", "ireq_data[49]", "ireq_data[50]", "ireq_data[51]", "ireq_data[52]", "ireq_data[53]", "ireq_data[54]", "ireq_data[55]",
  "ireq_data[56]", "ireq_data[57]", "ireq_data[58]", "ireq_data[59]", "ireq_data[60]", "ireq_data[61]", "ireq_data[62]", "ireq_data[63]",
  "ireq_data[116]", "ireq_data[117]", "ireq_data[118]", "ireq_data[119]", "ireq_data[120]", "ireq_data[121]", "ireq_data[122]", "ireq_data[123]",
  "ireq_data[124]", "ireq_data[125]", "ireq_data[126]", "ireq_data[127]", "tcpl_data[112]", "tcpl_data[113]", "tcpl_data[114]", "tcpl_data[115]",
  "tcpl_data[116]", "tcpl_data[117]", "tcpl_data[118]", "tcpl_data[119]", "tcpl_data[120]", "tcpl_data[121]", "tcpl_data[122]", "tcpl_data[123]",
  "tcpl_data[124]", "tcpl_data[125]", "tcpl_data[126]", "tcpl_data[127]",
]
reason = "reserved fields of the Invalidate Request and Translation Completion formats, which the interface specification gives as zero"
