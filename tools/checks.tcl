# Options of laypnr's own for the project's checks in scripts/

# Extraction keeps its result on a block that still has opens or shorts. The correlation then marks
# its figures as taken on a faulty layout.
proc faulty_extraction_options {} {
  return {-allow_connection_faults}
}
