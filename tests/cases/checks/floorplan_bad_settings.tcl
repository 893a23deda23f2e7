set signal_layers [dict get {raster_tile Metal2-Metal5 palmira_rast Metal2-Metal5} $design]
