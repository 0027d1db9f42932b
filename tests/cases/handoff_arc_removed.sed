# Takes the setup and hold arcs of one HDMI data pin out of a Liberty view
/pin("hdmi0_ch0_data\[5\]")/,/^    }/{
  /^      timing() {/,/^      }/d
}
