# Turn the input rd_ready into an output
/pin("rd_ready")/,/direction/s/direction : input;/direction : output;/
