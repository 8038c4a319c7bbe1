# Release 1.2 layout: every cell, fill and decap included; written by make eco-digest
sha256 0daed8f5fdbda66fcf26b8fe788c37f565109822f8868c042aae96892b1197c0 cells 227184
