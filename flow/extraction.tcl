# Extraction settings

# Give each cut layer the kit's resistance in ohms before extraction. The
# platform's technology LEF leaves the cuts without it, and the routed
# design's via3 and via4 then came out at a tenth of the kit's figure.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
