# Top fanout repair settings

set max_fanout 30
