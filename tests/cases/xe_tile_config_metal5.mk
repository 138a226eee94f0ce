# The tile routes one layer too high.
export MAX_ROUTING_LAYER = Metal5
