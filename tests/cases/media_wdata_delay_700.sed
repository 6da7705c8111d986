# Top constraints with 700 ps on the media data outputs in place of 750 ps
s/-max 750 \$data_outputs/-max 700 $data_outputs/
