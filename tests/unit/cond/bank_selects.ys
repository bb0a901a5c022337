# Bank buffer selects: the read select from one register copy per EBR row,
# the write select from one write stage per half row
synth_ecp5 -nowidelut -noflatten -top trace_banks
opt_clean -purge
select -assert-count 6 t:DP16KD %ci1:+[ADA13] w:* %i
select -assert-count 3 t:DP16KD %ci1:+[ADB13] w:* %i
select -assert-count 6 t:DP16KD %ci1:+[ADA13] w:* %i %ci1:+[wr_buf] t:*write_stage* %i
select -assert-count 3 t:DP16KD %ci1:+[ADB13] w:* %i %ci1:+[rd_buf] t:buffer_selects %i
