# Router options for the repair after placement

# buffer the nets of ports under case analysis too
set place(repair_options) {-case_ports}
