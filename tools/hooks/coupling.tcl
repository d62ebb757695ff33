# Sign-off times extracted wires without crosstalk, so the top's steps read and repair timing the same
# way. With neighbours counted, repair at global route put 86,000 buffers on 76,000 nets, and
# the clock tree stage added 6,900 hold buffers.
set aim [list -ports 0 -coupling 1]
if {[info exists ::late_data_share]} {
  lappend aim -share $::late_data_share
}
set_signoff_aim {*}$aim
