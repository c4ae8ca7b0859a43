# Lane pin settings

set pin_length 0.192
