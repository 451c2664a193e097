# Flow settings that route on the kit's M9, which the seven-metal stack lacks
export MAX_ROUTING_LAYER = M9
