# The tile's abstract without its VDD pin and without its M6 obstruction
/^  PIN VDD$/,/^  END VDD$/d
/^  OBS$/,/^  END$/{
  /^    LAYER M6 ;$/,/^     RECT /d
}
