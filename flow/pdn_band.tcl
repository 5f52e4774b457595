# Bus band obstructions off again, the grid stays

foreach obstruction $::bus_band_obstructions {
  odb::dbObstruction_destroy $obstruction
}
