# Moves the first wire of the routed nets by 9 um, on a net the ECO keeps
/^NETS /,/^END NETS/ {
  /+ ROUTED Metal[0-9] ( [0-9]/ {
    s/+ ROUTED \(Metal[0-9]\) ( \([0-9]*\) /+ ROUTED \1 ( 9\2 /
    :rest
    n
    b rest
  }
}
