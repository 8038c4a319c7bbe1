# Release 1.3 layout: every cell, and every net's wires and vias with the special nets; written by make eco-final-digest
sha256 0daed8f5fdbda66fcf26b8fe788c37f565109822f8868c042aae96892b1197c0 cells 227184
sha256 6350a3caad2a18a9fe46da7f4dad538051c1429ea4638aed3546cb5d78964ced nets 91178 wire_entries 8700804 special_shapes 97523
