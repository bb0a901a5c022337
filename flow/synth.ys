# Full-design synthesis script, run after the sources are read
synth_ecp5 -nowidelut -noflatten -top gmunden_top
tee -o build/synth/stat.txt stat
tee -o build/synth/check.txt check -assert
write_json build/synth/gmunden.json
