# MACRO DERATES
# The regfiles and the flow-table RAM have only a typical view, so their cell delays take twice
# the derate of the other cells. The ingress and the quad's flat timing both read this file.
set macro_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
