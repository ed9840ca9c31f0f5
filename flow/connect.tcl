# Supply pins of the cells that repair and the tree added
global_connect
