set route_layer_adjustments {M2-M7 0.25}
