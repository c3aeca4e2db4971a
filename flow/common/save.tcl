# SAVE
set stage $::env(STAGE)
write_db $build/$stage.odb
write_def $build/$stage.def
