[tasks]
prove
cover

[options]
prove: mode prove
prove: aigsmt z3
cover: mode cover
cover: depth 16
timeout 300

[engines]
prove: abc pdr
cover: smtbmc z3

[script]
read_slang --top axil_regfile cdef_pkg.sv axil_regfile.sv regfile_checks.sv
prep -top axil_regfile

[files]
cdef_pkg.sv
axil_regfile.sv
regfile_checks.sv
