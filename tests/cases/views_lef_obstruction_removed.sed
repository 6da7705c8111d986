# Leave the M3 obstruction out of the abstract
/^  OBS$/,/^  END$/{
  /^    LAYER M3 ;$/,/RECT/d
}
