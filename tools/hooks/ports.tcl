# Every port keeps its buffer through later repairs, because sign-off wants a buffer at each port that
# switches. Without this, repair took the buffers of wgt_tlast and wgt_tvalid out again.
set_opt_config -keep_port_buffers 1
