set core_width 262.440
set core_height 201.960
