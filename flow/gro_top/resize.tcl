source flow/lib/port_buffers.tcl
